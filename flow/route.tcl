source flow/libs.tcl
source flow/clock_wires.tcl
source flow/legalise.tcl
read_stage global_route

set reports $::env(FLOW_DIR)/reports
set_stage_layers $::env(ROUTE_SIGNAL_LAYERS)
set options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route -output_drc $reports/route_drc.rpt {*}$options

# Antennas left by the detailed routes get diodes and their nets are routed again, up to
# ROUTE_DRT_ANTENNA_ROUNDS times. The fillers make room for the diodes and go back after them.
# On run route-n, with repair at global route only, 11 nets were over the ratio at the end.
for {set round 1} {$round <= $::env(ROUTE_DRT_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/route_antennas_$round.txt]
  puts "route: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  place_fillers
  check_placement -verbose
  detailed_route -output_drc $reports/route_drc_antenna_$round.rpt {*}$options
}
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(FLOW_DIR)/routed.odb
