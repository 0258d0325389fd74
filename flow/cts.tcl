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

# The macro rows leave the core in regions that a wire can cross without going round a row's
# end: the column east of the rows, the channels between them and the strips along the core's
# north and south edges (CTS_REGIONS, boxes in um).
# Each clock net's registers in a region (a register outside every box goes to the nearest) get
# a buffer of their own there, so that the builder grows a tree inside each region, and
# flow/clock_split.py feeds the region buffers from a hub in the east column along paths that
# keep off the macros. Built over the whole core, the tree's level-4 and level-7 nets reached
# lane 1 from the FIFO channel round the east end of the FIFO row, up to 3.2 mm of wire on one
# buf_8, and core_clk arrived at 4.427 ns at global route (run route-av). Bands cut through the
# east column at the rows' middle lines (runs route-aw and route-ax) put a pin buffer's registers
# in two bands there and its gate's tree round them, 1.38 ns of spread at the tree stage.
set dbu [$block getDbUnitsPerMicron]
set regions {}
foreach item $::env(CTS_REGIONS) {
  lassign [split $item :] name x0 y0 x1 y1
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set wall [$inst getBBox]
      if {[lindex $box 0] < [$wall xMax] && [lindex $box 2] > [$wall xMin] &&
          [lindex $box 1] < [$wall yMax] && [lindex $box 3] > [$wall yMin]} {
        error "clock region $name overlaps macro [$inst getName]"
      }
    }
  }
  lappend regions [list $name {*}$box]
}
# the region whose box holds the point, or the nearest box
proc region_of {x y} {
  set best ""
  set best_distance 0
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

set region_buffers [open $::env(FLOW_DIR)/cts_regions.txt w]
set region_nets {}
set region_count 0
foreach name [lsort $::env(CTS_REGION_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock net $name to split into regions"
  }
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp $::env(MACRO_REGISTER_MASTERS) [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [lindex [region_of $x $y] 0] [list $iterm $x $y]
    }
  }
  foreach region_name [lsort [dict keys $groups]] {
    set members [dict get $groups $region_name]
    set region [lsearch -inline -index 0 $regions $region_name]
    lassign $region _ x0 y0 x1 y1
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    # amid its registers, inside its region's box
    set x [expr {min(max($x / [llength $members], $x0), $x1)}]
    set y [expr {min(max($y / [llength $members], $y0), $y1)}]
    set buffer_name "clkregion_[incr region_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $buffer_name]
    set region_net [odb::dbNet_create $block "${buffer_name}_net"]
    $region_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $region_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $region_net
    }
    puts $region_buffers "$buffer_name $name $region_name [llength $members]"
    lappend region_nets [$region_net getName]
  }
}
close $region_buffers
puts "cts: $region_count region buffers"
puts [exec cat $::env(FLOW_DIR)/cts_regions.txt]

# The builder grows the region nets only (-clk_nets): the nets above them, the pads' and root
# gates', are fed by flow/clock_split.py. The root gates that their pad drives itself
# (CTS_DIRECT_GATES) leave the pad's net meanwhile all the same, and join it again after.
set direct_gates {}
foreach name [lsort $::env(CTS_DIRECT_GATES)] {
  set clock [[$block findInst $name] findITerm CLK]
  lappend direct_gates [list $clock [$clock getNet]]
  $clock disconnect
}

# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters stay at 8 sinks
# and the trunk is buffered every CTS_BUF_DISTANCE. Without a non-default rule on the
# trunk, repair_timing after the tree does not stop on ODB-0445.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets \
  -clk_nets $region_nets

$forward_pin connect [$forward_source getNet]
foreach item $direct_gates {
  lassign $item clock net
  $clock connect $net
}

legalise

# Timing in the session that built the tree crashes (ORD-2018 or a segmentation fault in
# the first update), so the repair runs from this database in a session of its own.
write_db $::env(FLOW_DIR)/cts_tree.odb
