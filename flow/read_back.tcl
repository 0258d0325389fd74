# abstract and timing models read back by OpenROAD, against the ports of the database
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

proc verdict {view problems message} {
  if {[llength $problems] == 0} {
    puts "read-back: $view pass, $message"
  } else {
    puts "read-back: $view FAIL, [join $problems {; }]"
  }
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# The database has signal ports only. Its supply nets, which join the pads by abutment, become
# pins of the abstract.
set signals {}
set supplies {}
set directions [dict create]
foreach bterm [$block getBTerms] {
  lappend signals [$bterm getName]
  dict set directions [$bterm getName] [$bterm getIoType]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
set signals [lsort $signals]
set supplies [lsort $supplies]
set ports [open $::env(READ_BACK_PORTS) w]
puts $ports "instances [llength [$block getInsts]]"
foreach name $signals {
  puts $ports "signal $name [dict get $directions $name]"
}
foreach name $supplies {
  puts $ports "supply $name"
}
close $ports

# abstract
set problems {}
if {[catch {read_lef $views/$design.lef} message]} {
  lappend problems "read_lef: $message"
  set master NULL
} else {
  set master [[ord::get_db] findMaster $design]
}
if {$master eq "NULL"} {
  lappend problems "no macro $design"
} else {
  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
  }
  set pins [dict create]
  set bare {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [$mterm getIoType]
    if {[llength [$mterm getMPins]] == 0} {
      lappend bare [$mterm getName]
    }
  }
  foreach name $signals {
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
    } elseif {[dict get $pins $name] ne [dict get $directions $name]} {
      lappend problems "pin $name is [dict get $pins $name], port [dict get $directions $name]"
    } elseif {$name in $bare} {
      lappend problems "pin $name has no shape"
    }
  }
  foreach name $supplies {
    if {![dict exists $pins $name]} {
      lappend problems "no supply pin $name"
    }
  }
  set extra [expr {[dict size $pins] - [llength $signals] - [llength $supplies]}]
  if {$extra != 0} {
    lappend problems "$extra pins beyond the ports"
  }
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  if {[llength $layers] == 0} {
    lappend problems "no obstruction"
  }
  set shapeless {}
  foreach name $supplies {
    if {$name in $bare} {
      lappend shapeless $name
    }
  }
  set note [expr {[llength $shapeless] ? ", supply pins without a shape: [join $shapeless {, }]" : ""}]
  verdict lef $problems "[llength $signals] signal and [llength $supplies] supply pins,\
    [expr {[$master getWidth] / 1000.0}] um square, obstructions on [join [lsort -unique $layers] {, }]$note"
}

# timing models
set bases [lsort -unique [lmap name $signals {regsub {\[\d+\]$} $name {}}]]
foreach corner $::env(HANDOFF_CORNERS) {
  set problems {}
  sta::redirect_string_begin
  set failed [catch {read_liberty $views/${design}_$corner.lib} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $log]
  if {$failed} {
    verdict lib_$corner [list "read_liberty: $message"] ""
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    verdict lib_$corner [list "no cell ${design}_$corner/$design"] ""
    continue
  }
  set names [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  set expected [lsort -unique [concat $signals $bases]]
  foreach name $expected {
    if {$name ni $names} {
      lappend problems "no pin $name"
    }
  }
  foreach name $names {
    if {$name ni $expected} {
      lappend problems "pin $name is no port"
    }
  }
  set roles [dict create]
  foreach arcs [join [get_timing_edges -of_objects $cell]] {
    dict incr roles [$arcs role]
  }
  if {![dict exists $roles setup] || ![dict exists $roles "Reg Clk to Q"]} {
    lappend problems "no setup check or no clock-to-output arc"
  }
  if {![dict exists $roles "max clock tree path"]} {
    lappend problems "no clock insertion delay"
  }
  set counts [join [lmap {role count} $roles {list "$count $role"}] {, }]
  set note [expr {[llength $warnings] ? ", [llength $warnings] reader warnings: [lindex $warnings 0]" : ""}]
  verdict lib_$corner $problems "[llength $signals] signal pins, arcs: $counts$note"
}
