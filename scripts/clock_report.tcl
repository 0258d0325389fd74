set check $::env(CLOCK_CHECK)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set sdc $::env(CLOCK_SDC)
set label "$check: $mode $corner"

proc stop {message} {
  puts "$::label: cannot run, $message"
  exit 1
}

proc fail {message} {
  puts "$::label: FAIL $message"
  incr ::failures
}

set_thread_count $::env(CLOCK_THREADS)

# one corner in this session
set libs_name [string toupper $corner]_LIBS
if {![info exists ::env($libs_name)]} {
  stop "no Liberty list $libs_name, run through make"
}
foreach lib $::env($libs_name) {
  if {[catch {read_liberty $lib} message]} {
    stop "reading $lib: $message"
  }
}
if {![file readable $database]} {
  stop "no database $database"
}
if {[catch {read_db $database} message]} {
  stop "cannot read database $database ($message)"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints of the mode, with the tree built
set ::clock_tree_built 1
if {![file readable $sdc]} {
  stop "no constraints $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "$sdc defines no clock"
}

proc set_parasitics {} {
  set spef $::env(CLOCK_SPEF)
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
      stop "reading $spef: $message"
    }
    return "parasitics from $spef"
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules} message]} {
      stop "extraction: $message"
    }
    return "parasitics extracted from the routing (nominal rules)"
  }
  # the flow's estimate: the platform's wire values, capacitance scaled as sign-off reads the corner
  set scale 1.0
  foreach {name value} $::env(RC_CAP_SCALE) {
    if {$name eq $::corner} {
      set scale $value
    }
  }
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
      eval "$head[expr {$value * $scale}]$tail"
    }
  }
  close $file
  # clock wires as the flow estimates them (flow/clock_wires.tcl)
  set layers ""
  if {[info exists ::env(CTS_ROUTING_LAYERS)]} {
    set layers [split $::env(CTS_ROUTING_LAYERS) -]
    set_wire_rc -clock -layers $layers
  }
  estimate_parasitics -placement
  return "parasitics estimated from placement with capacitance times $scale, clock wires on [expr {$layers eq "" ? "the default layers" : [join $layers " and "]}], the database is not routed"
}

# arrival rows of report_arrival: clock, its edge, then rise and fall as min:max
proc arrivals {pin} {
  sta::redirect_string_begin
  if {[catch {report_arrival -digits 4 $pin} message]} {
    sta::redirect_string_end
    stop "report_arrival $pin: $message"
  }
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
           -> clock edge rise_min rise_max fall_min fall_max]} {
      lappend rows [list $clock $edge $rise_min $rise_max $fall_min $fall_max]
    } elseif {[string trim $line] ne ""} {
      stop "report_arrival $pin printed an unknown line: $line"
    }
  }
  return $rows
}

# rising arrival at a pin for each clock, keyed by clock, with the source edge that gives it
proc rise_arrivals {pin} {
  set result [dict create]
  foreach row [arrivals $pin] {
    lassign $row clock edge rise_min rise_max
    if {$rise_min ne "---"} {
      dict set result $clock [list $edge $rise_min $rise_max]
    }
  }
  return $result
}

# the I/O pad's pin on the board net of a clock's source port, bond pads aside
proc pad_pin {clock} {
  set port [lindex [get_property $clock sources] 0]
  if {$port eq "" || [get_ports -quiet [get_full_name $port]] eq ""} {
    stop "clock [get_name $clock] has no port as its source"
  }
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [get_pins [$iterm getName]]
    }
  }
  stop "no pad on port [get_full_name $port]"
}

# arrival of a clock edge at its own pad pin, both edges
proc pad_arrivals {clock} {
  set name [get_name $clock]
  set pin [pad_pin $clock]
  set result [dict create]
  foreach row [arrivals $pin] {
    lassign $row row_clock edge rise_min rise_max fall_min fall_max
    if {$row_clock eq $name} {
      dict set result $edge [expr {$edge eq "^" ? [list $rise_min $rise_max] : [list $fall_min $fall_max]}]
    }
  }
  if {![dict exists $result ^] || ![dict exists $result v]} {
    stop "no arrival of $name at its pad pin [get_full_name $pin]"
  }
  return $result
}

# the constraints as the timer holds them, in lines
proc constraints_as_read {} {
  set written [file join $::env(CLOCK_WORK) sdc_${::mode}_${::corner}.sdc]
  file mkdir $::env(CLOCK_WORK)
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# master of a clock generated inside: its -master_clock, else the clock at its -source
proc master_clock {clock pads} {
  foreach line [constraints_as_read] {
    if {![regexp "^create_generated_clock -name \\{?[get_name $clock]\\}? " $line]} {
      continue
    }
    if {[regexp {\-master_clock \[get_clocks \{([^\}]*)\}\]} $line -> master]} {
      return $master
    }
    if {[regexp {\-source \[get_(ports|pins) \{([^\}]*)\}\]} $line -> kind source]} {
      foreach master [dict keys [rise_arrivals [get_$kind $source]]] {
        if {[dict exists $pads $master]} {
          return $master
        }
      }
    }
  }
  return ""
}

proc insertion_delay {} {
  set limit $::env(CLOCK_LIMIT)
  set pads [dict create]
  set forwarded {}
  set derived {}
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {![get_property $clock is_generated]} {
      dict set pads [get_name $clock] [pad_arrivals $clock]
    } elseif {[get_ports -quiet $source] ne ""} {
      lappend forwarded $clock
    } else {
      lappend derived $clock
    }
  }

  # a clock generated inside counts from the pad of its master
  foreach clock $derived {
    set master [master_clock $clock $pads]
    if {[dict exists $pads $master]} {
      dict set pads [get_name $clock] [dict get $pads $master]
    }
  }

  # sinks: register and macro clock pins
  set sinks [dict create]
  set unclocked {}
  set unjudged {}
  foreach pin [all_registers -clock_pins] {
    set found [rise_arrivals $pin]
    if {[dict size $found] == 0} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock arrival} $found {
      if {![dict exists $pads $clock]} {
        lappend unjudged "$clock at [get_full_name $pin]"
        continue
      }
      lassign $arrival edge early late
      lassign [dict get $pads $clock $edge] pad_early pad_late
      dict lappend sinks $clock [list [expr {$early - $pad_early}] [expr {$late - $pad_late}] [get_full_name $pin]]
    }
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
  }
  if {[llength $unjudged] > 0} {
    fail "[llength $unjudged] clock arrivals trace to no clock pad, first [lindex $unjudged 0]"
  }

  foreach clock [lsort [dict keys $pads]] {
    if {![dict exists $sinks $clock]} {
      puts "$::label: $clock reaches no register directly"
      continue
    }
    set list [dict get $sinks $clock]
    set earliest [lindex [lsort -real -index 0 $list] 0]
    set latest [lindex [lsort -real -index 1 $list] end]
    puts "$::label: $clock [format {%.3f to %.3f} [lindex $earliest 0] [lindex $latest 1]] ns at [llength $list] sinks,\
      earliest [lindex $earliest 2], latest [lindex $latest 2]"
    if {[lindex $latest 1] > $limit} {
      set over 0
      foreach sink $list {
        if {[lindex $sink 1] > $limit} {
          incr over
        }
      }
      fail "$clock insertion [format %.3f [lindex $latest 1]] ns over $limit ns at $over of [llength $list] sinks"
    }
  }

  # A forwarded clock is judged at the core side of its output pad. The pad itself
  # drives the board load and is reported only, since it is no part of the tree.
  foreach clock $forwarded {
    set pad_output [pad_pin $clock]
    set pad [get_cells -of_objects $pad_output]
    set pins {}
    foreach pin [get_pins -of_objects $pad -filter "direction == input"] {
      lappend pins core $pin
    }
    foreach {where pin} [concat $pins [list pad $pad_output]] {
      dict for {master arrival} [rise_arrivals $pin] {
        if {![dict exists $pads $master]} {
          continue
        }
        lassign $arrival edge early late
        lassign [dict get $pads $master $edge] pad_early pad_late
        set early [expr {$early - $pad_early}]
        set late [expr {$late - $pad_late}]
        puts "$::label: [get_name $clock] from $master [format {%.3f to %.3f} $early $late] ns at [get_full_name $pin]"
        if {$where eq "core" && $late > $limit} {
          fail "[get_name $clock] insertion [format %.3f $late] ns over $limit ns at [get_full_name $pin]"
        }
      }
    }
  }
}

# limits on clock paths, as the SDC left them in the timer
proc clock_path_limits {} {
  set limits [dict create]
  foreach line [constraints_as_read] {
    if {![regexp {^set_max_transition\s(.*)\[get_clocks\s+\{([^\}]*)\}\]} $line -> options clocks]} {
      continue
    }
    if {[lsearch -exact $options -clock_path] < 0} {
      continue
    }
    set value [lindex [lsearch -all -inline -not -glob $options -*] 0]
    set edges {rise fall}
    if {[lsearch -exact $options -rise] >= 0} {
      set edges rise
    } elseif {[lsearch -exact $options -fall] >= 0} {
      set edges fall
    }
    foreach clock $clocks {
      foreach edge $edges {
        if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
          dict set limits $clock $edge $value
        }
      }
    }
  }
  return $limits
}

# pins of the clock network, board nets outside the pads left out
proc clock_network_pins {} {
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

proc clock_slew {limits} {
  set checked 0
  set worst [dict create]
  set over {}
  foreach pin [clock_network_pins] {
    set slews [dict create rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $limits $name]} {
        continue
      }
      incr checked
      dict for {edge limit} [dict get $limits $name] {
        set slew [dict get $slews $edge]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
          dict set worst $name [list $slew $edge $limit [get_full_name $pin]]
        }
        if {$slew > $limit} {
          lappend over [list [expr {$slew - $limit}] "$name $edge slew [format %.3f $slew] ns over $limit ns at [get_full_name $pin]"]
        }
      }
    }
  }
  dict for {name entry} $worst {
    lassign $entry slew edge limit pin
    puts "$::label: $name worst $edge slew [format %.3f $slew] ns against $limit ns at $pin"
  }
  if {$checked == 0} {
    stop "no pin of the clock network carries a limited clock"
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    fail [lindex $entry 1]
  }
  if {[llength $over] > 10} {
    fail "[llength $over] pin edges over their limit in all, the ten worst above"
  }
  return $checked
}

# The clock path of a sink, from its pad down: each driver's output pin with its instance. The
# path goes back through each driver's input that carries the clock, and ends at the pad cell.
# Paths are kept by net, since every sink of a leaf shares its path.
proc clock_path {pin clock} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    stop "clock pin [get_full_name $pin] is not connected"
  }
  return [net_path $net $clock 0]
}

proc net_path {net clock depth} {
  set key "$clock [$net getName]"
  if {[info exists ::net_paths($key)]} {
    return $::net_paths($key)
  }
  if {$depth > 100} {
    stop "clock path to net [$net getName] is deeper than 100 cells"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    stop "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set stage [list [$inst getName] [[$inst getMaster] getName] [$driver getName]]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set ::net_paths($key) [list $stage]
    return $::net_paths($key)
  }
  if {![info exists ::clock_nets]} {
    foreach clock_net [sta::find_all_clk_nets] {
      set ::clock_nets([$clock_net getName]) 1
    }
  }
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [info exists ::clock_nets([[$input getNet] getName])] &&
        [dict exists [rise_arrivals [get_pins [$input getName]]] $clock]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] == 0} {
    stop "no input of [$inst getName] carries $clock"
  }
  set ::net_paths($key) [concat [net_path [[lindex $inputs 0] getNet] $clock [expr {$depth + 1}]] [list $stage]]
  return $::net_paths($key)
}

# the cells of a path that are not buffers, indices of a generate loop replaced by [*]
proc branch_of {stages} {
  set cells {}
  foreach stage [lrange $stages 1 end] {
    lassign $stage name master
    if {![regexp {^sg13g2_buf_} $master]} {
      lappend cells [regsub -all {\\\[[0-9]+\\\]} $name {[*]}]
    }
  }
  return [expr {[llength $cells] ? [join $cells " > "] : "ungated"}]
}

proc rise_arrival {pin clock edge} {
  set found [rise_arrivals $pin]
  if {![dict exists $found $clock]} {
    stop "no arrival of $clock at [get_full_name $pin]"
  }
  return [lindex [dict get $found $clock] 2]
}

# each stage of a path: kind, instance, master, arrival from the pad pin and its increment
proc report_path {clock sink pad_late} {
  set stages [clock_path $sink $clock]
  set edge [lindex [dict get [rise_arrivals $sink] $clock] 0]
  set previous 0.0
  set gates 0
  set level 0
  set rows {}
  foreach stage $stages {
    lassign $stage name master output
    if {[string match PAD* [[[ord::get_db] findMaster $master] getType]]} {
      set kind pad
    } elseif {[regexp {lgcp} $master]} {
      set kind [expr {[incr gates] == 1 ? "root gate" : "leaf gate"}]
      set level 0
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      set kind "clock cell"
      set level 0
    } else {
      set kind "buffer [incr level]"
    }
    lappend rows [list $kind $name $master [expr {[rise_arrival [get_pins $output] $clock $edge] - $pad_late}]]
  }
  if {[lindex $rows end 0] ne "pad" && [string match "buffer*" [lindex $rows end 0]]} {
    lset rows end 0 "leaf buffer"
  }
  lappend rows [list "sink" [get_full_name $sink] "" [expr {[rise_arrival $sink $clock $edge] - $pad_late}]]
  foreach row $rows {
    lassign $row kind name master arrival
    puts [format "%s:     %-12s %7.3f %7.3f  %s %s" $::label $kind $arrival [expr {$arrival - $previous}] $name $master]
    set previous $arrival
  }
}

# report_clock_skew's worst skew of a clock in its text, setup or hold, with the pins of its
# source and target latency
proc clock_skew {clock kind} {
  sta::redirect_string_begin
  report_clock_skew -$kind -digits 4
  set text [sta::redirect_string_end]
  set current ""
  set result {}
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Clock (\S+)$} $line -> current]} {
      continue
    }
    if {$current ne $clock} {
      continue
    }
    if {[regexp {^\S+ (source|target) latency (\S+) \S$} $line -> which pin]} {
      dict set pins $which $pin
    } elseif {[regexp "^(\\S+) $kind skew\$" $line -> value]} {
      set result [list $value [dict get $pins source] [dict get $pins target]]
    } elseif {$line ne "" && ![regexp {^(\S+ (clock uncertainty|CRPR)|-+|No launch/capture paths found\.)$} $line]} {
      stop "report_clock_skew printed an unknown line: $line"
    }
  }
  return $result
}

# insertion delay of every sink by branch, the path of each branch's earliest and latest sink,
# and the skew of each clock on timed paths and over its register clock pins
proc clock_stages {} {
  set limit $::env(CLOCK_SKEW_LIMIT)
  set judged $::env(CLOCK_SKEW_CLOCKS)
  set block [ord::get_db_block]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set clock_object [get_clocks $clock]
    if {[get_property $clock_object is_generated]} {
      continue
    }
    set pad [pad_arrivals $clock_object]
    set pad_late [lindex [dict get $pad ^] 1]
    set branches [dict create]
    set registers {}
    foreach pin [all_registers -clock_pins] {
      set found [rise_arrivals $pin]
      if {![dict exists $found $clock]} {
        continue
      }
      lassign [dict get $found $clock] edge early late
      if {$edge ne "^"} {
        continue
      }
      set late [expr {$late - $pad_late}]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set key [branch_of [clock_path $pin $clock]]
      if {[[$inst getMaster] isBlock]} {
        set key "$key (macro pins)"
      } else {
        lappend registers [list $late [get_full_name $pin]]
      }
      dict lappend branches $key [list $late $pin]
    }
    if {[dict size $branches] == 0} {
      puts "$::label: $clock reaches no register"
      continue
    }
    foreach key [lsort [dict keys $branches]] {
      set sinks [lsort -real -index 0 [dict get $branches $key]]
      set earliest [lindex $sinks 0]
      set latest [lindex $sinks end]
      puts [format "%s: %s branch %s: %d sinks, %.3f to %.3f ns" $::label $clock $key [llength $sinks] \
        [lindex $earliest 0] [lindex $latest 0]]
      puts "$::label:   latest [get_full_name [lindex $latest 1]]"
      report_path $clock [lindex $latest 1] $pad_late
      puts "$::label:   earliest [get_full_name [lindex $earliest 1]]"
      report_path $clock [lindex $earliest 1] $pad_late
    }
    if {[llength $registers]} {
      set registers [lsort -real -index 0 $registers]
      set spread [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
      puts [format "%s: %s arrival spread %.3f ns over %d register clock pins, %.3f ns at %s to %.3f ns at %s" \
        $::label $clock $spread [llength $registers] [lindex $registers 0 0] [lindex $registers 0 1] \
        [lindex $registers end 0] [lindex $registers end 1]]
      if {$clock in $judged && $spread > $limit} {
        fail "$clock arrival spread [format %.3f $spread] ns over $limit ns"
      }
    }
    foreach kind {setup hold} {
      set found [clock_skew $clock $kind]
      if {$found eq ""} {
        puts "$::label: $clock has no $kind path for report_clock_skew"
        continue
      }
      lassign $found skew source target
      puts "$::label: $clock $kind skew $skew ns on timed paths (report_clock_skew), from $source to $target"
      if {$clock in $judged && $skew > $limit} {
        fail "$clock $kind skew $skew ns over $limit ns"
      }
    }
  }

}

# setup and hold of the mode at this corner alone, as sign-off reads them
proc slack_summary {} {
  foreach {check delay} {setup max hold min} {
    set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set wns 0.0
    set tns 0.0
    foreach path $failing {
      set slack [get_property $path slack]
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
    }
    puts [format "%s: %s WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $::label $check $wns $tns [llength $failing]]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "%s:   %s worst %.3f ns from %s to %s" $::label $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set ::failures 0
if {$check eq "clock-stages"} {
  puts "$label: [set_parasitics]"
  clock_stages
  slack_summary
} elseif {$check eq "insertion-delay"} {
  puts "$label: [set_parasitics]"
  insertion_delay
} elseif {$check eq "clock-slew"} {
  set limits [clock_path_limits]
  if {[dict size $limits] == 0} {
    set pins [llength [clock_network_pins]]
    puts "$label: no constraint of this mode ($sdc and the files it sources) sets set_max_transition\
      -clock_path, so no clock slew is judged. With such a limit, the slew at each of the $pins pins\
      of the clock network (buffers, gates, muxes, register and macro clock pins) is read for each\
      limited clock, and one over the limit fails."
    puts "$label: nothing to judge"
    exit 0
  }
  dict for {clock entry} $limits {
    dict for {edge limit} $entry {
      puts "$label: $clock $edge slew limit $limit ns"
    }
  }
  puts "$label: [set_parasitics]"
  puts "$label: [clock_slew $limits] pin and clock pairs read"
} else {
  stop "unknown check $check"
}

if {$::failures > 0} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: pass"
