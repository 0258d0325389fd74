source flow/libs.tcl
source flow/clock_wires.tcl
source flow/legalise.tcl
read_stage cts_split

# The trees grown per region and the leaf gates' branches (flow/clock_split.py) reach their
# registers at different times: a region's tree takes as many levels as its registers need, and
# its feed from the hub is as long as the way round the macro rows. Each group (a region buffer
# or a leaf gates' trunk, flow/cts_groups.txt) is timed at the slow corner with placement
# parasitics, and every group of a balance set (CTS_BALANCE_SETS, clock nets joined by commas)
# whose registers arrive on average more than CTS_BALANCE_TOLERANCE before the set's latest
# group gets a chain of CTS_BALANCE_BUFFER cells ahead of it, grown towards that group. The
# latest group of each set gets none, so the chains never delay a set's latest registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_stage_layers $::env(PLACE_ROUTING_LAYERS)
legalise
estimate_parasitics -placement

set block [ord::get_db_block]
set register_pattern $::env(MACRO_REGISTER_MASTERS)

# register clock pins below an instance, through the tree's buffers and the leaf gates
proc registers_below {inst} {
  set found {}
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $found
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp $::register_pattern [[$load getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$load getName]/CLK"
      }
    } elseif {![[$load getMaster] isBlock]} {
      lappend found {*}[registers_below $load]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    # the database's names carry their bus indices escaped already
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock balance: no pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      error "clock balance: no clock arrival at $name ($arrival)"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no registers"
  }
  return [expr {$sum / $count}]
}

# one more chain buffer right ahead of the group's root
proc delay_group {root count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
  for {set index 0} {$index < $count} {incr index} {
    set input [$root findITerm A]
    set net [$input getNet]
    set number [incr ::chain_count]
    set buffer [odb::dbInst_create $block $master "clkbalance_$number"]
    set out [odb::dbNet_create $block "clkbalance_${number}_net"]
    $out setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $input connect $out
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
  }
}

set ::chain_count 0
set groups {}
set file [open $::env(FLOW_DIR)/cts_groups.txt]
while {[gets $file line] >= 0} {
  lassign $line name source kind
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock balance: no group root $name"
  }
  lappend groups [list $name $source $kind [lsort [registers_below $inst]]]
}
close $file

set report [open $::env(FLOW_DIR)/reports/clock_balance.txt w]
foreach set_item $::env(CTS_BALANCE_SETS) {
  set sources [split $set_item ,]
  set members [lsearch -all -inline -regexp $groups "^\\S+ ([join [lmap s $sources {string map {. \\.} $s}] |]) "]
  if {[llength $members] < 2} {
    continue
  }
  set arrivals [dict create]
  foreach member $members {
    lassign $member name source kind pins
    if {![llength $pins]} {
      continue
    }
    dict set arrivals $name [mean_arrival $pins]
  }
  dict for {name arrival} $arrivals {
    puts [format "clock balance: before %-24s %.3f ns" $name $arrival]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set step 0.0
  foreach pass {1 2 3 4} {
    set changed 0
    foreach member $members {
      lassign $member name source kind pins
      if {![dict exists $arrivals $name]} {
        continue
      }
      set late [expr {$latest - [dict get $arrivals $name]}]
      if {$late <= $::env(CTS_BALANCE_TOLERANCE)} {
        continue
      }
      set root [$block findInst $name]
      if {$step == 0.0} {
        delay_group $root 1
        estimate_parasitics -placement
        set now [mean_arrival $pins]
        set step [expr {max(0.02, $now - [dict get $arrivals $name])}]
        dict set arrivals $name $now
        puts [format "clock balance: one %s adds %.3f ns" $::env(CTS_BALANCE_BUFFER) $step]
        set late [expr {$latest - $now}]
      }
      set count [expr {int(floor(($late - $::env(CTS_BALANCE_TOLERANCE) / 2) / $step))}]
      if {$count > 0} {
        delay_group $root $count
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    foreach name [dict keys $arrivals] {
      set pins [lindex [lsearch -inline -index 0 $members $name] 3]
      dict set arrivals $name [mean_arrival $pins]
    }
  }
  foreach member $members {
    lassign $member name source kind pins
    if {[dict exists $arrivals $name]} {
      set line [format "%-24s %-28s %-6s %5d registers, mean arrival %.3f ns" $name $source $kind \
        [llength $pins] [dict get $arrivals $name]]
      puts "clock balance: $line"
      puts $report $line
    }
  }
}
close $report
puts "clock balance: $::chain_count chain buffers"
legalise
write_db $::env(FLOW_DIR)/cts_balanced.odb
