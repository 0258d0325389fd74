source flow/libs.tcl
source flow/clock_wires.tcl
source flow/legalise.tcl
source flow/timing_summary.tcl
read_stage cts_balanced

# The builder delays each SRAM clock to the registers' latency with a chain of delay buffers,
# and the memory-test input of the port B multiplexer too. An SRAM input then needs about
# 0.37 ns of hold at the fast corner, which costs a hold buffer on every macro input. The
# chains that lead only to SRAM clock pins or to the multiplexer go, so that the macros are
# clocked early: their read data gains the same time, and their inputs have ns to spare.
proc leads_to_macros {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set name [$load getName]
    if {[[$load getMaster] isBlock] || $name eq $::env(CTS_EARLY_MUX) || [string match clkload* $name]} {
      continue
    }
    if {[regexp {^(clkbuf|delaybuf)} $name]} {
      if {[leads_to_macros [[$load findITerm X] getNet]]} {
        continue
      }
    }
    return 0
  }
  return 1
}

set early_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [leads_to_macros [[$inst findITerm X] getNet]]} {
    lappend early_buffers [$inst getName]
  }
}
puts "cts: [llength $early_buffers] delay buffers removed ahead of SRAM clocks and the port B multiplexer"
if {[llength $early_buffers]} {
  remove_buffers {*}[lsort $early_buffers]
}

# The root gates stand beside their clock pads (flow/pad_cells.py), yet the builder hangs them
# on buffers of their own: on run route-al two buf_16 between the core_clk pad and each of the
# frame and lane gates, 0.35 ns at the slow corner, and the frame tree's latest leaves came to
# 3.641 ns against the insertion limit of 3.5. The buffers that lead only to the gates of
# CTS_DIRECT_GATES go, so that the pad drives those gates itself.
proc gate_only {inst gates} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if {[lsearch -exact $gates [$load getName]] >= 0} {
      continue
    }
    if {[regexp {^(clkbuf|clksplit)_} [$load getName]] && [gate_only $load $gates]} {
      continue
    }
    return 0
  }
  return [expr {$loads > 0}]
}
set direct_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clksplit)_} [$inst getName]] && [gate_only $inst $::env(CTS_DIRECT_GATES)]} {
    lappend direct_buffers [$inst getName]
  }
}
puts "cts: [llength $direct_buffers] buffers removed between clock pads and the gates $::env(CTS_DIRECT_GATES):\
  $direct_buffers"
if {[llength $direct_buffers]} {
  remove_buffers {*}[lsort $direct_buffers]
}

# out_ready arrives from the board after the forwarded clock has crossed two pads. The serial
# gate's tree can start later, from a chain of CTS_LATE_BUFFERS root buffers, to give its
# fanout to the serializer more time. The serializer's outputs lose that time: read one corner
# at a time, as sign-off reads them, they missed setup by 0.564 ns at the slow corner behind 7
# such buffers (run route-af), while most of out_ready's own miss (-0.473 ns) lay in a gate
# driving 343 fF at 2.3 ns of slew, which the repair of the routed database now buffers.
set late_root [[ord::get_db_block] findInst $::env(CTS_LATE_ROOT)]
set late_net [[$late_root findITerm X] getNet]
# The feed of the FIFO's clock multiplexer (CTS_EARLY_MUX) stays ahead of the chain, so that
# the FIFO's read side keeps within the insertion limit.
proc leads_to_mux {iterm} {
  set inst [$iterm getInst]
  for {set level 0} {$level < 64} {incr level} {
    if {[$inst getName] eq $::env(CTS_EARLY_MUX)} {
      return 1
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    set loads [lsearch -all -inline -not [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : ""}}] {}]
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
  }
  return 0
}
set late_loads {}
foreach iterm [$late_net getITerms] {
  if {[$iterm isInputSignal] && ![leads_to_mux $iterm]} {
    lappend late_loads $iterm
  }
}
set late_loads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $late_loads]
set driver $late_net
for {set stage 0} {$stage < $::env(CTS_LATE_BUFFERS)} {incr stage} {
  set net [odb::dbNet_create [ord::get_db_block] "[$late_net getName]_late$stage"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
    "[$late_root getName]_late$stage"]
  [$buffer findITerm A] connect $driver
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$late_root getLocation]
  $buffer setPlacementStatus PLACED
  set driver $net
}
foreach iterm $late_loads {
  $iterm disconnect
  $iterm connect $driver
}
puts "cts: [llength $late_loads] loads of [$late_root getName] behind $::env(CTS_LATE_BUFFERS) buffers"
global_connect

# the constraints again, now with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/forwarded_hold.tcl
set_propagated_clock [all_clocks]

set_dont_use $::env(PLACE_DONT_USE)
set_stage_layers $::env(PLACE_ROUTING_LAYERS)
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
# the tree's new buffers (flow/clock_split.py, the late root chain) take their places before the
# repair, so that the repair sees them where they stay
legalise
estimate_parasitics -placement

# The output bus's registers stand at the core's east edge beside their pads, across the die
# from the serial tree's leaves. Split off from a far leaf (flow/clock_split.py), they were
# clocked 0.9 ns after the mean of the port registers on run route-af, and the bus missed setup
# by 0.564 ns at the slow corner. They get a branch of their own from the end of the late root
# chain, at the serial gate beside them: a chain of CTS_ROOT_BUFFER cells there, grown until
# their clock arrives CTS_PORT_EARLY before the mean arrival of the registers that take
# out_ready (CTS_PORT_REFERENCE), and a leaf buffer amid each half of them. Arrivals are read
# at the slow corner with placement parasitics.
proc clock_arrival {patterns} {
  # one pattern a call: given a list, get_pins matched none of the escaped bus indices
  set pins [concat {*}[lmap pattern $patterns {get_pins $pattern}]]
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      puts "cts: no clock arrival at [get_full_name $pin] ($arrival)"
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    flush stdout
    error "no clock arrival at $patterns ([llength $pins] pins)"
  }
  return [expr {$sum / $count}]
}
proc port_branch {source registers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set chain_net [[$source findITerm X] getNet]
  set location [$source getLocation]
  # the registers, split into two leaves at the source's height
  set sources_y [lindex $location 1]
  set halves [dict create low {} high {}]
  foreach register $registers {
    set side [expr {[lindex [$register getLocation] 1] < $sources_y ? "low" : "high"}]
    dict lappend halves $side $register
  }
  set leaf_input [odb::dbNet_create $block "port_branch_net"]
  $leaf_input setSigType CLOCK
  dict for {side members} $halves {
    if {![llength $members]} {
      continue
    }
    set x 0
    set y 0
    foreach register $members {
      lassign [$register getLocation] rx ry
      incr x $rx
      incr y $ry
    }
    set leaf [odb::dbInst_create $block $master "port_branch_leaf_$side"]
    set net [odb::dbNet_create $block "port_branch_leaf_${side}_net"]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $leaf_input
    [$leaf findITerm X] connect $net
    $leaf setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    foreach register $members {
      set clock [$register findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
  }
  # the chain starts with one buffer from the source's net
  set first [odb::dbInst_create $block $master "port_branch_delay_0"]
  [$first findITerm A] connect $chain_net
  [$first findITerm X] connect $leaf_input
  $first setLocation {*}$location
  $first setPlacementStatus PLACED
  return $leaf_input
}
proc port_branch_grow {leaf_input count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set stages [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] port_branch_delay_*]]
  for {set stage $stages} {$stage < $stages + $count} {incr stage} {
    # each new buffer goes right behind the leaves' input net
    set last [[$leaf_input getFirstOutput] getInst]
    set input [[$last findITerm A] getNet]
    set net [odb::dbNet_create $block "port_branch_delay_${stage}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "port_branch_delay_$stage"]
    [$last findITerm A] disconnect
    [$last findITerm A] connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
}
set port_registers {}
foreach pattern $::env(CTS_PORT_REGISTERS) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend port_registers $inst
    }
  }
}
set port_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_registers]
if {[llength $port_registers]} {
  set reference [lmap pattern $::env(CTS_PORT_REFERENCE) {string cat $pattern /CLK}]
  # the database's names carry their bus indices escaped already
  set targets [lmap inst $port_registers {string cat [$inst getName] /CLK}]
  set chain_end [[ord::get_db_block] findInst [expr {$::env(CTS_LATE_BUFFERS) > 0 ?
    "[$late_root getName]_late[expr {$::env(CTS_LATE_BUFFERS) - 1}]" : [$late_root getName]}]]
  set leaf_input [port_branch $chain_end $port_registers]
  estimate_parasitics -placement
  report_worst_slack -max
  set goal [expr {[clock_arrival $reference] - $::env(CTS_PORT_EARLY)}]
  set first [clock_arrival $targets]
  port_branch_grow $leaf_input 1
  estimate_parasitics -placement
  set step [expr {max(0.02, [clock_arrival $targets] - $first)}]
  set stages 2
  # grow towards the goal, then one buffer at a time until it is reached, but not past it
  for {set pass 0} {$pass < 40} {incr pass} {
    set now [clock_arrival $targets]
    puts [format "cts: port branch of %d buffers, registers at %.3f ns, goal %.3f ns" $stages $now $goal]
    if {$now + $step > $goal} {
      break
    }
    set count [expr {max(1, int(($goal - $now) / $step) - 1)}]
    port_branch_grow $leaf_input $count
    incr stages $count
    estimate_parasitics -placement
  }
  legalise
  estimate_parasitics -placement
  puts [format "cts: %d port registers on a branch of %d buffers at %.3f ns, the out_ready registers at %.3f ns" \
    [llength $port_registers] $stages [clock_arrival $targets] [clock_arrival $reference]]
}
report_timing_summary cts_tree

# electrical and timing repair at both corners
set snapshot [placement_snapshot]
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
if {[remove_rebuffer_chains $::env(CTS_CHAIN_LENGTH)]} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
global_connect
legalise_repaired $snapshot
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_timing_summary cts
puts [exec cat $::env(FLOW_DIR)/reports/cts_clocks.txt]

write_db $::env(FLOW_DIR)/cts.odb
