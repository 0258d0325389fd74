# One round of repair on a routed database (ECO_INPUT), written as ECO_OUTPUT. Each round reads
# the parasitics that flow/extract.tcl wrote for its input in a session of its own, since
# extraction drops the router's patches from the database that it reads.
#   drive:  a buffer beside the driver of every signal net over its slew or capacitance limit,
#           then the resizer's electrical repair with a margin
#   timing: the same, then setup repair, then hold repair with the setup margin kept
# A net that a round changes loses its wires and is routed again, incrementally; the others keep
# theirs. ECO_REPAIR 0 writes the input as it is.
source flow/scenes.tcl
source flow/legalise.tcl
set ::window_unpadded 1
# a shifted neighbour's nets are routed again: a cell goes up to a window further rather than
# shift one
set ::window_shift_cost [lindex $::env(CTS_LEGAL_WINDOW) 0]
source flow/drive.tcl
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
# Every mode at both corners at once (flow/scenes.tcl), so that one round repairs hold in scan
# shift and in the memory test as well as in func. With one mode a session (run route-ag), the
# round met func hold and left shift hold at -0.799 ns.
read_scenes $input $::env(FLOW_DIR)/${input}_CORNER.spef
# The rounds' buffers drive routed wire: on route-bi a fanout buffer (buf_1) that the first
# round's electrical repair put on the framer's write-pointer net drove 0.475 pF with 2.99 ns of
# slew in the extracted database, where the round's placement estimate had seen none, and the
# second round did the same on record_valid (0.388 pF). The electrical and setup repairs use
# none of ECO_DONT_USE; with only buf_1 and buf_2 barred, the electrical repair took a delay
# cell (dlygate4sd1_1) for that fanout buffer. The hold repair may use ECO_HOLD_CELLS again.
set_dont_use [concat $::env(PLACE_DONT_USE) $::env(ECO_DONT_USE)]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
report_scenes eco_${output}_start

# the pad cells' pins on signal nets, each side's outermost one (database units): west, south,
# east, north
proc pad_pin_edges {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMin]
  set south [$core yMin]
  set east [$core xMax]
  set north [$core yMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set box [$iterm getBBox]
      if {[$ibox xMax] <= [$core xMin]} {
        set west [expr {min($west, [$box xMin])}]
      } elseif {[$ibox xMin] >= [$core xMax]} {
        set east [expr {max($east, [$box xMax])}]
      } elseif {[$ibox yMax] <= [$core yMin]} {
        set south [expr {min($south, [$box yMin])}]
      } elseif {[$ibox yMin] >= [$core yMax]} {
        set north [expr {max($north, [$box yMax])}]
      }
    }
  }
  return [list $west $south $east $north]
}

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

# gate pins whose cumulative metal ratio on some layer comes within ECO_ANTENNA_MARGIN percent of
# that layer's required ratio, from the router's own check net by net
proc antenna_near_pins {report} {
  set limit [expr {1.0 - $::env(ECO_ANTENNA_MARGIN) / 100.0}]
  set dbu [$::block getDbUnitsPerMicron]
  set near {}
  set out [open $report w]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$wire getLength] < $::env(ECO_ANTENNA_MIN_WIRE) * $dbu} {
      continue
    }
    sta::redirect_string_begin
    check_antennas -net [$net getName] -verbose
    set text [sta::redirect_string_end]
    set pin ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
        set layer $name
      } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
        set ratio $value
      } elseif {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
        if {$required > 0 && $ratio >= $limit * $required && [lsearch -exact $near [list [$net getName] $pin]] < 0} {
          lappend near [list [$net getName] $pin]
          puts $out [format "%s %s %s %.2f of %.2f" [$net getName] $pin $layer $ratio $required]
        }
        set ratio ""
      } elseif {[regexp {Required ratio} $line]} {
        set ratio ""
      }
    }
  }
  close $out
  return $near
}

if {$::env(ECO_REPAIR)} {
  set before [net_pins]
  set fillers [filler_snapshot]
  remove_fillers
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CTS_ROUTING_LAYERS)
  foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
  }
  # The pad ring takes no global route: from each side's outermost pad pin toward the core,
  # less 10 um, out to the die's edge. In the first ECO round on route-bh's routed database the
  # incremental routes of a few changed nets (a probe synchronizer's output, a FIFO pointer
  # synchronizer) went over the west pads and bond pads on Metal3, where the detailed router
  # shorted them to the pads' metal and the I/O supply ring on every pass (half the violations
  # after its fifth pass).
  lassign [pad_pin_edges] west south east north
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {10 * $dbu}]
  set regions [list \
    [list [$die xMin] [$die yMin] [expr {$west - $margin}] [$die yMax]] \
    [list [expr {$east + $margin}] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [expr {$south - $margin}]] \
    [list [$die xMin] [expr {$north + $margin}] [$die xMax] [$die yMax]]]
  lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom top
  set routing 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $bottom} {
      set routing 1
    }
    if {$routing && [$layer getType] eq "ROUTING"} {
      foreach region $regions {
        set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $dbu}}] \
          -layer [$layer getName] -adjustment 1.0
      }
    }
    if {[$layer getName] eq $top} {
      set routing 0
    }
  }
  puts "eco: no global route beyond [format {%.2f %.2f %.2f %.2f} {*}[lmap value [list $west $south $east $north] {expr {double($value) / $dbu}}]] um less 10 um"
  set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -start_incremental {*}$congestion
  # The nets that the round changes are estimated from their placement, the others keep the
  # extracted parasitics. Left to the global routes, the resizer stopped on a net whose route
  # it could not rebuild from the guides (RSZ-0074, run route-ag's setup repair).
  est::set_parasitics_src placement
  set snapshot [placement_snapshot]

  # The last round puts a diode beside every gate pin within ECO_ANTENNA_MARGIN percent of an
  # antenna ratio, on nets of ECO_ANTENNA_MIN_WIRE um or more. The kit's deck with strict diodes
  # (make antenna-strict) reads the metal a little above this router's check: on route-bl's
  # final database it failed a 410 um net that the check read at 199.48 of 200 on Metal3.
  # repair_antennas with a margin judges the global routes and found nothing there.
  if {$output eq "final" && $::env(ECO_ANTENNA_MARGIN) > 0} {
    set diode_master [[ord::get_db] findMaster $::env(ROUTE_DIODE)]
    set diodes 0
    foreach item [antenna_near_pins $reports/eco_${output}_antenna_near.txt] {
      lassign $item name pin
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set diode [odb::dbInst_create $block $diode_master eco_${output}_diode_[incr diodes]]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$block findNet $name]
    }
    puts "eco: $diodes diodes at gate pins within $::env(ECO_ANTENNA_MARGIN)% of an antenna ratio"
  }

  # Sign-off holds every register clock pin to 150 ps of slew at the typical corner. On run
  # route-af four serializer registers read 284 ps there (348 ps at slow), behind a leaf wire
  # that runs round the FIFO macro. Pins over ECO_CLOCK_SLEW at the slow corner get a strong
  # buffer amid them on their leaf net, which takes them over.
  set clock_buffers 0
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $location \
      -buffer_name eco_${output}_clock_[incr clock_buffers]
    puts "eco: [llength $pins] clock pins of $net over $::env(ECO_CLOCK_SLEW) ns at the slow corner, buffered at $location"
  }
  puts "eco: $clock_buffers clock leaf buffers"

  # electrical first: a strong buffer beside the driver of each net over its slew or
  # capacitance limit in any scene, then the resizer's own repair with a margin
  drive_nets [electrical_nets $reports/eco_${output}_violators.txt] $::env(ECO_DRIVE_BUFFER) eco_${output}_drive
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  report_scenes eco_${output}_driven
  if {$round eq "timing"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
    if {[remove_rebuffer_chains $::env(CTS_CHAIN_LENGTH)]} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering
    }
    unset_dont_use $::env(ECO_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  report_scenes eco_${output}_estimated

  # The round's cells are legalised around the others with the strips behind the band macros and
  # the passages held (flow/legalise.tcl), and a cell that finds no site near its place gets its
  # window first. Without the strips held (and before the windows), the first ECO round on
  # route-bh's routed database moved 37 cells over 40 um, hold cells of lane 1's channel up to
  # 206 um into the south strip and the west passages, and its detailed route ended each pass
  # with 195 to 423 violations. Held, before the windows, they had sent 25 of run route-ag's
  # cells up to 772 um away.
  legalise_changed $snapshot
  # fill names of this round's own, since a later round's input holds the earlier ones
  restore_fillers $fillers $snapshot FILL_ECO_${output}_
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
  # A round that changes more than ECO_FULL_ROUTE_NETS nets is routed again whole, as the route
  # stage routes the chip: every signal net's wires go, the global route runs from the start,
  # and the detailed router from its first pass. Incrementally, route-bh's first round (2,716
  # and, in trials, up to 3,760 nets) stood at 195 to 947 violations after its fifth to twentieth
  # passes, on Metal4 over the macros' supply pins and on the pads, where the incremental routes
  # of changed nets had gone; the whole route of the same chip ended its first pass with none.
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/eco_${output}_congestion.rpt
  if {$touched > $::env(ECO_FULL_ROUTE_NETS)} {
    set cleared 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: $touched nets changed, over $::env(ECO_FULL_ROUTE_NETS): all $cleared routed nets routed again"
    global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -congestion_report_file $reports/eco_${output}_full_congestion.rpt -verbose {*}$congestion
  } else {
    puts "eco: $touched nets rerouted"
  }
  set options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
  detailed_route -output_drc $reports/eco_${output}_drc.rpt {*}$options

  # Rerouted nets can break the antenna rule again (5 nets after run route-ag's round): diodes
  # and another detailed route, up to ROUTE_DRT_ANTENNA_ROUNDS times, with the fillers put
  # back round the diodes. The diodes' incremental routes take the round's -allow_congestion too:
  # without it, the route guides after the diodes of route-bg's first round were marked congested
  # and the detailed router refused them (DRT-0352).
  for {set pass 1} {$pass <= $::env(ROUTE_DRT_ANTENNA_ROUNDS)} {incr pass} {
    set violations [check_antennas -report_file $reports/eco_${output}_antennas_$pass.txt]
    puts "eco: antenna pass $pass, $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    set fillers [filler_snapshot]
    set snapshot [placement_snapshot]
    remove_fillers
    repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) {*}$congestion
    restore_fillers $fillers $snapshot FILL_ECO_${output}_A${pass}_
    check_placement -verbose
    detailed_route -output_drc $reports/eco_${output}_drc_antenna_$pass.rpt {*}$options
  }
}

check_placement -verbose
check_antennas -report_file $reports/${output}_antennas.txt

# no extraction in this session: it would drop the router's patches
write_db $::env(FLOW_DIR)/$output.odb
if {$output eq "final"} {
  write_def $::env(FLOW_DIR)/final.def
  write_verilog $::env(FLOW_DIR)/final.v
}
