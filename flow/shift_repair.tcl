source flow/libs.tcl
source flow/clock_wires.tcl
source flow/legalise.tcl
read_stage cts

# Hold in scan shift. The scan inputs reach the first flop of each chain straight from
# their pads, which the functional constraints never time, and only the shift mode can.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source flow/forwarded_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_stage_layers $::env(PLACE_ROUTING_LAYERS)
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
# Paths between registers are repaired under the functional constraints with the same tree,
# and an output's hold read with both corners loaded mixes them. Only the paths from the
# pads take part.
set_false_path -hold -from [all_registers]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)

global_connect
legalise
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(FLOW_DIR)/cts.odb
