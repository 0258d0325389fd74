source flow/libs.tcl
read_stage global_route

set reports $::env(FLOW_DIR)/reports
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_SIGNAL_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(FLOW_DIR)/routed.odb
