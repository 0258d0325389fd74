source flow/libs.tcl
read_stage pdn_spares
read_sdc $::env(SDC_FUNC)

set_dont_use $::env(PLACE_DONT_USE)

# board nets stay unbuffered, as in the repair after placement
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
set_routing_layers -signal $::env(PLACE_ROUTING_LAYERS)

set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

write_db $::env(FLOW_DIR)/place_global.odb
