# Driver buffers for the signal nets over their slew or capacitance limit, used at global route
# (flow/global_route.tcl) and on the routed database (flow/eco.tcl).

# Signal nets with a pin over its slew or capacitance limit at any corner. The resizer's own
# buffering cannot serve them here: on run route-l it found no tree for the long detoured nets
# (RSZ-0075) and left single gates driving up to 0.47 pF.
proc electrical_nets {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # a bus index in the name is no pattern: unescaped, [30] matched nothing, and 105 of the
    # 300 violating pins of run route-af were skipped
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      # the name as the database and the pattern matchers take it, bus indices escaped
      lappend nets [string map {[ \\[ ] \\]} [get_full_name $net]]
    }
  }
  return [lsort -unique $nets]
}

# The driver of each such net gets a strong buffer beside it, which takes over all its loads; a
# driver that is already a buffer gets that buffer's master instead. Clock nets, spare cells and
# pads are left alone.
proc drive_nets {nets buffer prefix} {
  set inserted 0
  set resized 0
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "drive: $name skipped, [llength $drivers] drivers"
      continue
    }
    set iterm [sta::sta_to_db_pin $drivers]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad] || [string match spare* [$inst getName]]} {
      continue
    }
    # a buffer driver takes the strong buffer's master, or the strongest if it has that already
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
      regexp {_(\d+)$} $buffer -> target
      if {$strength < $target} {
        $inst swapMaster [[ord::get_db] findMaster $buffer]
        incr resized
      } elseif {$strength < 16} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr resized
      }
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {[catch {insert_buffer -net $name -buffer_cell $buffer -location [list $x $y] \
        -buffer_name ${prefix}_[incr inserted]} message]} {
      puts "drive: $name not buffered: $message"
      incr inserted -1
    }
  }
  puts "drive: $inserted driver buffers inserted, $resized buffers resized"
}

