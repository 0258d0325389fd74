source flow/libs.tcl
source flow/clock_wires.tcl
source flow/legalise.tcl
read_stage cts

# Hold in the memory test. The FIFO macros' port B test pins come from the test registers on
# the write clock, and only in this mode does port B run on that clock too (through the FIFO
# clock multiplexer); the functional constraints leave these paths unbounded for hold.
set ::clock_tree_built 1
read_sdc constraints/niihau_cdr_memtest.sdc
source flow/forwarded_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_stage_layers $::env(PLACE_ROUTING_LAYERS)
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)

global_connect
legalise
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(FLOW_DIR)/cts.odb
