# parasitics, delays or constraints read back by OpenSTA on the hand-off netlist, one corner
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corner $::env(READ_BACK_CORNER)

proc verdict {view problems message} {
  if {[llength $problems] == 0} {
    puts "read-back: $view pass, $message"
  } else {
    puts "read-back: $view FAIL, [join $problems {; }]"
  }
}

# warnings and errors of one read
proc quiet_read {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  set problems [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $log]
  if {$failed} {
    lappend problems $message
  }
  return $problems
}

foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# Pad fillers, corners and bond pads have no timing view and are linked as empty cells.
read_verilog $views/$design.v
link_design $design

proc pad_cell {pin} {
  regexp {^(sg13g2_IOPad|bondpad)} [get_property [get_cells -of_objects $pin] ref_name]
}

# a driver and its net, by the name that report_parasitic_annotation gives
proc find_driver {name} {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    return [list $port [get_nets -quiet $name]]
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    return [list "" ""]
  }
  return [list $pin [get_nets -quiet -of_objects $pin]]
}

if {$::env(READ_BACK_SPEF) ne ""} {
  set view spef_$corner
  set problems [quiet_read [list read_spef $::env(READ_BACK_SPEF)]]

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially} $report -> partial]} {
    lappend problems "report_parasitic_annotation gave no count"
  } elseif {$partial != 0} {
    lappend problems "$partial drivers partially annotated"
  }

  # A driver without parasitics passes only where its net has no wire: a net with no load, or a
  # port joined to its pad by abutment with the bond pad.
  set unloaded 0
  set pads 0
  set bare {}
  set first [string first "unannotated drivers." $report]
  set listing [string range $report $first [string first "Found" $report [expr {$first + 1}]]]
  set listing [lrange [split $listing \n] 1 end-1]
  foreach line $listing {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq ""} {
      continue
    }
    # each lookup takes a while, and ten loaded nets are enough to fail
    if {[llength $bare] + [llength $problems] >= 10} {
      break
    }
    lassign [find_driver $name] driver net
    if {$driver eq ""} {
      lappend problems "no driver $name in the netlist"
      continue
    }
    if {$net eq ""} {
      incr unloaded
      continue
    }
    set loads 0
    set pads_only 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$pin ne $driver} {
        incr loads
        set pads_only [expr {$pads_only && [pad_cell $pin]}]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {$port ne $driver} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr unloaded
    } elseif {$pads_only} {
      incr pads
    } else {
      lappend bare [get_full_name $net]
    }
  }
  if {[llength $bare]} {
    lappend problems "loaded nets without parasitics, such as [join [lrange $bare 0 2] {, }]"
  }
  set nets [llength [get_nets *]]
  verdict $view $problems "$nets nets in the netlist, drivers without parasitics: $unloaded with no load,\
    $pads on port nets joined to their pads by abutment"
}

if {$::env(READ_BACK_SDF) ne ""} {
  set view sdf_$corner
  set problems [quiet_read [list read_sdf $::env(READ_BACK_SDF)]]
  set counts {}
  foreach {command kind} {report_annotated_delay "delay arcs" report_annotated_check "timing checks"} {
    sta::redirect_string_begin
    $command
    set report [sta::redirect_string_end]
    if {![regexp {\-+\n\s*(\d+)\s+(\d+)\s+(\d+)\s*$} $report -> total annotated missing]} {
      lappend problems "$command gave no total"
    } elseif {$missing != 0} {
      lappend problems "$missing of $total $kind not annotated"
    } else {
      lappend counts "$annotated of $total $kind"
    }
  }
  set counts "annotated: [join $counts {, }]"
  verdict $view $problems $counts
}

if {$::env(READ_BACK_SDC) ne ""} {
  set view sdc_$::env(READ_BACK_MODE)
  set problems [quiet_read [list read_sdc $::env(READ_BACK_SDC)]]
  set clocks [all_clocks]
  set ideal {}
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  if {[llength $clocks] == 0} {
    lappend problems "no clock"
  }
  if {[llength $ideal]} {
    lappend problems "ideal clocks [join $ideal {, }]"
  }
  verdict $view $problems "[llength $clocks] clocks, all propagated ([join [lsort [lmap clock $clocks {get_name $clock}]] {, }])"
}
