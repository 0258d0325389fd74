source flow/libs.tcl
source flow/clock_wires.tcl
source flow/legalise.tcl
read_stage placed
read_sdc $::env(SDC_FUNC)

set_dont_use $::env(PLACE_DONT_USE)
set_stage_layers $::env(PLACE_ROUTING_LAYERS)
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
estimate_parasitics -placement

# Each root clock gate drives one strong buffer at its side, and the tree grows from that
# buffer. Driven straight from the weak gate output, the tree's root at the centre of its
# sinks cost 1.3 ns at the slow corner.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CTS_ROOT_GATES) [$inst getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set root_net [odb::dbNet_create $block "[$net getName]_root"]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "[$inst getName]_root"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}
global_connect
set_placement_padding -global -left 1 -right 1
fenced_placement
estimate_parasitics -placement

# The tree is built from the pads' core side. From the ports, the builder would take the pad
# cells as sinks of the board nets, so each clock is moved to its pad output for this step
# and the constraints are read again after it. The forwarded clock is left out meanwhile.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
    continue
  }
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  if {[dict exists $::env(CTS_ROOT_PINS) $source]} {
    create_clock -name [get_name $clock] -period [get_property $clock period] \
      [get_pins [dict get $::env(CTS_ROOT_PINS) $source]]
  }
}

# out_clk also drives the out_fwd pad. The builder would trace through that pad onto the
# board net, and its latency balancing crashes on it, so the pad is taken off the clock for
# this step and joins the pad's own output again afterwards, ahead of every tree buffer.
set forward_pin [$block findITerm $::env(CTS_FORWARD_PIN)]
set forward_source [$block findITerm $::env(CTS_FORWARD_SOURCE)]
$forward_pin disconnect

# The SRAM clock pins leave their nets while the tree is built, and join it again at their
# own registers' leaves (flow/clock_split.py), so that each macro is clocked with the registers
# that feed it. The builder would otherwise balance them on a macro tree of their own, with
# delay chains that the repair after the tree strips again. Each pin's net and the wrapper's
# registers on that net are written down for that step.
set macro_clocks [open $::env(FLOW_DIR)/cts_macro_clocks.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set scope [string range [$inst getName] 0 [string last . [$inst getName]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {_CLK$} $pin] || $net eq "NULL"} {
      continue
    }
    puts $macro_clocks "pin [$inst getName] $pin [$net getName]"
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "CLK" && [string first $scope [$register getName]] == 0} {
        puts $macro_clocks "register [$inst getName] $pin [$register getName]"
      }
    }
    $iterm disconnect
  }
}
close $macro_clocks

# The leaf clock gates leave the frame branch while the tree is built, and flow/clock_split.py
# gives them a branch of their own and a tree below each gate. Left on the branch (run
# route-au), the builder clustered them on a macro tree, built a tree of five levels below each
# gate across its buffer's 1.3 mm of flops, and balanced every other branch to that with 91
# delay buffers, so that core_clk reached its registers at 3.7 to 4.5 ns.
set names {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CTS_LEAF_GATES) {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
}
set leaf_gates [open $::env(FLOW_DIR)/cts_leaf_gates.txt w]
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  puts $leaf_gates "[$inst getName] [[$clock getNet] getName]"
  $clock disconnect
}
close $leaf_gates

# The macro rows (macros closer than CTS_BAND_GAP in y count as one row) split the core into
# bands at their middle lines. Each clock net's registers in a band get a buffer of their own
# there, so that the builder grows a tree inside each band, and flow/clock_split.py feeds the
# band buffers round the rows' ends. Built over the whole core, the tree's level-4 and level-7
# nets reached lane 1 from the FIFO channel round the east end of the FIFO row, up to 3.2 mm of
# wire on one buf_8, and core_clk arrived at 4.427 ns at global route.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set merged {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row low high
  if {[llength $merged] && $low - [lindex $merged end 1] < $::env(CTS_BAND_GAP) * $dbu} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set band_edges [lmap row $merged {expr {([lindex $row 0] + [lindex $row 1]) / 2}}]
proc band_of {y} {
  set band 0
  foreach edge $::band_edges {
    if {$y >= $edge} {
      incr band
    }
  }
  return $band
}
# a point inside a macro's halo goes to the nearer of the macro's lower and upper side
proc off_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo && $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
      set below [expr {[$box yMin] - $::halo - 2 * $::dbu}]
      set above [expr {[$box yMax] + $::halo + 2 * $::dbu}]
      set y [expr {$y - $below < $above - $y ? $below : $above}]
    }
  }
  return [list $x $y]
}

set band_buffers [open $::env(FLOW_DIR)/cts_bands.txt w]
set band_count 0
foreach name [lsort $::env(CTS_BAND_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock net $name to split into bands"
  }
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp $::env(MACRO_REGISTER_MASTERS) [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [band_of $y] [list $iterm $x $y]
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  foreach band [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $band]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set place [off_macros [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set buffer_name "clkband_[incr band_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $buffer_name]
    set band_net [odb::dbNet_create $block "${buffer_name}_net"]
    $band_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $band_net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $band_net
    }
    puts $band_buffers "$buffer_name $name $band [llength $members]"
  }
}
close $band_buffers
puts "cts: $band_count band buffers, band edges at [lmap edge $band_edges {expr {$edge / $dbu}}] um"
puts [exec cat $::env(FLOW_DIR)/cts_bands.txt]

# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters stay at 8 sinks
# and the trunk is buffered every CTS_BUF_DISTANCE. Without a non-default rule on the
# trunk, repair_timing after the tree does not stop on ODB-0445.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets

$forward_pin connect [$forward_source getNet]

legalise

# Timing in the session that built the tree crashes (ORD-2018 or a segmentation fault in
# the first update), so the repair runs from this database in a session of its own.
write_db $::env(FLOW_DIR)/cts_tree.odb
