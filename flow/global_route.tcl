source flow/libs.tcl
source flow/clock_wires.tcl
source flow/timing_summary.tcl
read_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/forwarded_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)

# The SRAMs' abstracts carry no antenna values, so the repair below cannot see the nets that
# cross their edges. Each macro input and each gate that a macro drives gets its own diode.
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ROUTE_DIODE)] \
    "sram_diode_[incr ::sram_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  dict set ::diode_targets [$diode getName] [list $x $y]
}
set ::diode_targets [dict create]

# A net shorter than ROUTE_DIODE_MIN_WIRE (half perimeter, um) gets none: each SRAM input is
# driven by a register and its hold cells at the pin edge, and each read by a register there,
# and the 2,644 diodes of run route-z's pin edges moved 628 cells out of the lane channels.
proc net_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source flow/legalise.tcl
set before_diodes [placement_snapshot]
set ::sram_diodes 0
set short_nets 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    if {[net_span $net] < $::env(ROUTE_DIODE_MIN_WIRE)} {
      incr short_nets
      continue
    }
    if {[$pin getIoType] eq "INPUT"} {
      set box [$pin getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    } elseif {[$pin getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load getIoType] eq "INPUT" && ![[$gate getMaster] isBlock]} {
          add_diode $net {*}[$gate getLocation]
        }
      }
    }
  }
}
puts "SRAM pin diodes: $::sram_diodes, none on $short_nets nets under $::env(ROUTE_DIODE_MIN_WIRE) um"
global_connect

# The SRAM pin diodes go in unpadded. Padded like the logic, they found no room in the full lane
# channels, and the legaliser threw them and their neighbours across the macro rows into the
# empty edge rows, whose nets then overflowed the macros' blocked layers.
# Legalised around the other cells, which keep their places: on route-z's database a free
# legalisation after them moved 628 cells out of the full lane channels. Where a diode finds
# no free site within reach, every cell may move.
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $::env(ROUTE_DIODE) -left 0 -right 0
# a diode's place is its pin on the macro's edge, where no window reaches a row (flow/legalise.tcl)
set ::window_legalise 0
if {[catch {legalise_changed $before_diodes} message]} {
  puts "SRAM pin diodes: $message with the other cells locked, legalised with every cell free"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  fenced_placement
}
# A diode that found its site further from its pin than ROUTE_DIODE_MIN_WIRE guards nothing
# there and only adds wire: it goes again, and the count is printed.
set far 0
set reach [expr {$::env(ROUTE_DIODE_MIN_WIRE) * [[ord::get_db_block] getDbUnitsPerMicron]}]
dict for {name target} $::diode_targets {
  set diode [[ord::get_db_block] findInst $name]
  lassign [$diode getLocation] x y
  if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) > $reach} {
    odb::dbInst_destroy $diode
    incr far
  }
}
puts "SRAM pin diodes: $far found no site within $::env(ROUTE_DIODE_MIN_WIRE) um of their pin and were taken out"
set ::window_legalise 1
set ::window_unpadded 1
check_placement -verbose

# The board nets join each chip pin, its bond pad and its pad cell by abutment, inside the
# pad ring where no track is free. Marked special, the routers leave them as they are.
set board_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    $net setSpecial
    incr board_nets
  }
}
puts "board nets joined by abutment: $board_nets"

# Routing layers closed over every macro (ROUTE_MACRO_OBS_LAYERS, empty). The SRAMs' supply pins
# and obstructions take nearly all of Metal4 over them, and the detailed router of run route-l
# left 183 Metal4 shorts to those pins. The global router already counted Metal4 there as full
# (the same routes with and without the closure, run route-m), and with Metal4 closed the
# detailed router still crossed the south band macros on Metal4, now into the closure: about
# 300 violations after ten iterations on run route-q, against 12 at the end without it.
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach layer $::env(ROUTE_MACRO_OBS_LAYERS) {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Crowding Metal2 slows the detailed router most, so the lower layers keep more room free.
set_stage_layers $::env(ROUTE_SIGNAL_LAYERS)
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}

set reports $::env(FLOW_DIR)/reports
set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $reports/route_congestion.rpt \
  -verbose {*}$congestion
estimate_parasitics -global_routing
report_timing_summary global_route

# Repair with the global routes' parasitics (ROUTE_REPAIR). Incremental global routing starts
# ahead of the changes, so that every net that they touch is routed again; the cells that the
# repair adds or resizes are then legalised around the others, which keep their places. First a
# strong buffer beside the driver of each net over its slew or capacitance limit (flow/drive.tcl),
# then setup repair. On run route-l, repair here started incremental routing only after the
# changes, and setup fell to -11 ns after routing. Hold is left to the routed database
# (flow/eco.tcl): here every hold buffer waits for its own incremental route, and on run route-p
# the hold repair had not finished its first pass over 870 endpoints after 25 minutes.
source flow/legalise.tcl
source flow/drive.tcl
if {$::env(ROUTE_REPAIR)} {
  # -allow_congestion here too: the routes that each change asks for are checked against it, and
  # without it the first driver buffer stopped the estimator (GRT-0232, then EST-0104 on every
  # later change, run route-o).
  global_route -start_incremental {*}$congestion
  set snapshot [placement_snapshot]
  set nets [electrical_nets $reports/global_route_violators.txt]
  # The buffers go in with placement parasitics, which follow each change at once; the global
  # router then routes all the changed nets in one pass for the repairs after them.
  estimate_parasitics -placement
  drive_nets $nets $::env(ROUTE_DRIVE_BUFFER) route_drive
  estimate_parasitics -global_routing
  report_timing_summary global_route_driven
  if {[catch {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap} message]} {
    puts "global_route: setup repair stopped: $message"
  }
  if {[remove_rebuffer_chains $::env(CTS_CHAIN_LENGTH)]} {
    if {[catch {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_buffering} message]} {
      puts "global_route: setup repair stopped: $message"
    }
  }
  report_timing_summary global_route_estimated
  legalise_changed $snapshot
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/route_repair_congestion.rpt
  estimate_parasitics -global_routing
  report_timing_summary global_route_repaired
}

# antennas, with margin for the wiring the detailed router adds
repair_antennas $::env(ROUTE_DIODE) -iterations $::env(ROUTE_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) {*}$congestion
check_antennas -report_file $reports/global_route_antennas.txt

# Decap and fill go in before detailed routing, so that the router sees their Metal1. Decap
# placed after it breaks the Metal1 spacing rule next to the wires.
# The padding of one site a side is a wish of the legalisations for routability, not a rule:
# the fillers take every free site, and a diode that the antenna repair put beside a fixed
# register failed the padding check here (run route-ba, u_probe_sync.stage1_reg).
set_placement_padding -global -left 0 -right 0
place_fillers
check_placement -verbose

write_db $::env(FLOW_DIR)/global_route.odb
