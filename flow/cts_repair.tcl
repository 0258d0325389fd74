source flow/libs.tcl
source flow/legalise.tcl
source flow/timing_summary.tcl
read_stage cts_split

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
  remove_buffers {*}$early_buffers
}

# out_ready arrives from the board after the forwarded clock has crossed two pads. The serial
# gate's tree can start later, from a chain of CTS_LATE_BUFFERS root buffers, to give its
# fanout to the serializer more time. The serializer's outputs lose that time: read one corner
# at a time, as sign-off reads them, they missed setup by 0.564 ns at the slow corner behind 7
# such buffers (run route-af), while most of out_ready's own miss (-0.473 ns) lay in a gate
# driving 343 fF at 2.3 ns of slew, which the repair of the routed database now buffers.
set late_root [[ord::get_db_block] findInst $::env(CTS_LATE_ROOT)]
set late_net [[$late_root findITerm X] getNet]
set late_loads {}
foreach iterm [$late_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend late_loads $iterm
  }
}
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
set_routing_layers -signal $::env(PLACE_ROUTING_LAYERS) -clock $::env(CTS_ROUTING_LAYERS)
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
# the tree's new buffers (flow/clock_split.py, the late root chain) take their places before the
# repair, so that the repair sees them where they stay
legalise
estimate_parasitics -placement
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
