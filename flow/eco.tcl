source flow/libs.tcl
source flow/timing_summary.tcl
source flow/legalise.tcl
read_stage routed
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/forwarded_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# parasitics of the routed wires, extracted in a session of their own (flow/extract.tcl),
# since extraction drops the router's patches from the database that it reads
read_spef $::env(FLOW_DIR)/routed.spef
report_timing_summary eco_start

# pins of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set failing 0
foreach corner {slow fast} {
  foreach delay {max min} {
    incr failing [llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0.0 \
      -group_path_count 1 -endpoint_path_count 1]]
  }
}
puts "eco: [expr {$failing ? {timing misses, repairing} : {timing met, no repair}}]"

if {$failing && $::env(ECO_REPAIR)} {
  set before [net_pins]
  remove_fillers
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_SIGNAL_LAYERS)
  foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
  }
  global_route -start_incremental
  set snapshot [placement_snapshot]

  # setup first, then hold with the setup margin kept
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

  legalise_changed $snapshot
  filler_placement -prefix DECAP_ [concat $::env(ROUTE_DECAP_CELLS) $::env(ROUTE_FILL_CELLS)]
  global_connect
  check_placement -verbose

  # nets whose pins changed or moved lose their wires and are routed again
  set after [net_pins]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"
  set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}

# final views
check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt

# The final views; their parasitics come from flow/extract.tcl in a session of its own.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
