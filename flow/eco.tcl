# One round of repair on a routed database (ECO_INPUT), written as ECO_OUTPUT. Each round reads
# the parasitics that flow/extract.tcl wrote for its input in a session of its own, since
# extraction drops the router's patches from the database that it reads.
#   drive:  a buffer beside the driver of every signal net over its slew or capacitance limit
#   timing: setup repair, then hold repair with the setup margin kept
# A net that a round changes loses its wires and is routed again, incrementally; the others keep
# theirs. ECO_REPAIR 0 writes the input as it is.
source flow/libs.tcl
source flow/timing_summary.tcl
source flow/legalise.tcl
source flow/drive.tcl
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_stage $input
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/forwarded_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/${input}_$corner.spef
}
report_timing_summary eco_${round}_start

# pins of every net, to find the nets that the round touches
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

if {$::env(ECO_REPAIR)} {
  set before [net_pins]
  set fillers [filler_snapshot]
  remove_fillers
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_SIGNAL_LAYERS)
  foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
  }
  set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -start_incremental {*}$congestion
  set snapshot [placement_snapshot]

  if {$round eq "drive"} {
    drive_nets [electrical_nets $reports/eco_${round}_violators.txt] $::env(ECO_DRIVE_BUFFER) eco_drive
  } else {
    # The resizer may still stop on a net whose global route it cannot rebuild (RSZ-0074, run
    # route-l); the round then keeps what it has changed and goes on to hold.
    if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap} message]} {
      puts "eco: setup repair stopped: $message"
    }
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)} message]} {
      puts "eco: hold repair stopped: $message"
    }
  }
  report_timing_summary eco_${round}_estimated

  legalise_changed $snapshot
  restore_fillers $fillers $snapshot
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
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/eco_${round}_congestion.rpt
  detailed_route -output_drc $reports/eco_${round}_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}

check_placement -verbose
check_antennas -report_file $reports/${output}_antennas.txt

# no extraction in this session: it would drop the router's patches
write_db $::env(FLOW_DIR)/$output.odb
if {$output eq "final"} {
  write_def $::env(FLOW_DIR)/final.def
  write_verilog $::env(FLOW_DIR)/final.v
}
