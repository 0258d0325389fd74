# Metal-only ECO on the frozen design's final database (FIFO_ECO_START): the functional port A
# registers of both FIFO wrappers move from the core reset to the FIFO's core-side reset. Their
# reset pins get new nets, driven by spare buffers of the nearest spare groups, untied from
# their tie cells, and only the nets that change are routed again. No cell is added or moved.
source flow/libs.tcl
read_db $::env(FIFO_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set record [open $reports/fifo_reset_eco.txt w]

proc fail {text} {
  puts "fifo_reset_eco: $text"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# back from a net through buffers and delay cells to the cell that drives it
proc source_cell {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# port A registers: the registers behind each FIFO macro's functional port A pins
set wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FIFO_ECO_MACRO)} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_(MEN|WEN|ADDR|DIN)(\[|$)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [source_cell [$iterm getNet]]
    if {$register eq "" || [$register findITerm RESET_B] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a register with a reset"
    }
    lappend registers $register
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != $::env(FIFO_ECO_REGISTERS)} {
    fail "[$inst getName]: [llength $registers] port A registers, $::env(FIFO_ECO_REGISTERS) expected"
  }
  lappend wrappers [list [$inst getName] $registers]
}
if {[llength $wrappers] != 2} {
  fail "[llength $wrappers] FIFO macros, 2 expected"
}

# the FIFO core-side reset: the gate at the root of the write pointer's reset tree
set pointer_roots {}
foreach inst [$block getInsts] {
  if {[string match $::env(FIFO_ECO_POINTER) [$inst getName]]} {
    lappend pointer_roots [source_cell [[$inst findITerm RESET_B] getNet]]
  }
}
set pointer_roots [lsort -unique $pointer_roots]
if {[llength $pointer_roots] != 1 || [lindex $pointer_roots 0] eq ""} {
  fail "the write pointer registers' resets have [llength $pointer_roots] roots"
}
set root_gate [lindex $pointer_roots 0]
set root_net ""
foreach iterm [$root_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
puts $record "FIFO core-side reset: net [$root_net getName], driven by [$root_gate getName] ([[$root_gate getMaster] getName])"

# nets of that reset's buffer tree, where a trunk buffer may join
set tree_nets [list $root_net]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  foreach iterm [loads_of [lindex $tree_nets $i]] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend tree_nets [[$inst findITerm X] getNet]
    }
  }
}
puts $record "its tree: [llength $tree_nets] nets"

# spare buffers: inputs on a tie cell, outputs free
set spares {}
foreach inst [$block getInsts] {
  if {![string match $::env(FIFO_ECO_SPARES) [$inst getName]]} {
    continue
  }
  if {[lsearch -exact $::env(FIFO_ECO_BUFFERS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm X]
  if {$input eq "NULL" || [$output getNet] ne "NULL"} {
    continue
  }
  set tie [source_cell $input]
  if {$tie eq "" || ![regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
    continue
  }
  lappend spares $inst
}
puts $record "free spare buffers: [llength $spares]"
set used {}

proc nearest_spare {point masters} {
  set best ""
  set best_distance 1e9
  foreach inst $::spares {
    if {[lsearch -exact $::used $inst] >= 0 || [lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set d [distance $point [centre $inst]]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no free spare of $masters near $point"
  }
  lappend ::used $best
  return $best
}

proc mean_point {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# the plan: registers in runs of FIFO_ECO_FANOUT along the macro, each run on the nearest spare
# buffer, those buffers on one trunk buffer that joins the reset's tree where it passes nearest
set plan {}
foreach wrapper $wrappers {
  lassign $wrapper macro registers
  set registers [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] < [lindex [centre $b] 0] ? -1 : 1}
  }}} $registers]
  set leaves {}
  for {set first 0} {$first < [llength $registers]} {incr first $::env(FIFO_ECO_FANOUT)} {
    set run [lrange $registers $first [expr {$first + $::env(FIFO_ECO_FANOUT) - 1}]]
    lappend leaves [list [nearest_spare [mean_point $run] $::env(FIFO_ECO_BUFFERS)] $run]
  }
  set trunk [nearest_spare [mean_point [lmap leaf $leaves {lindex $leaf 0}]] $::env(FIFO_ECO_TRUNK_BUFFER)]
  set tap ""
  set tap_distance 1e9
  foreach net $tree_nets {
    if {[llength [loads_of $net]] >= $::env(FIFO_ECO_TAP_LOADS)} {
      continue
    }
    set d [distance [centre [[driver_of $net] getInst]] [centre $trunk]]
    if {$d < $tap_distance} {
      set tap $net
      set tap_distance $d
    }
  }
  if {$tap eq ""} {
    fail "no net of the FIFO reset's tree has room for another load"
  }
  lappend plan [list $macro $trunk $tap $leaves]
}

# routing as the flow routes, with the global routes of the other nets kept
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_SIGNAL_LAYERS)
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -start_incremental {*}$congestion

# the edit
set touched {}
set created 0
# spares and their tie nets are dont_touch: released for the edit and held again after it
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc untie {inst} {
  release $inst
  set iterm [$inst findITerm A]
  release [$iterm getNet]
  lappend ::touched [$iterm getNet]
  $iterm disconnect
}

foreach step $plan {
  lassign $step macro trunk tap leaves
  regsub {\.u_macro$} $macro {} wrapper
  set side [lindex [split $wrapper .] end]
  set trunk_net [odb::dbNet_create $block eco_reset_${side}_trunk]
  incr created
  untie $trunk
  release $tap
  [$trunk findITerm A] connect $tap
  lappend touched $tap
  [$trunk findITerm X] connect $trunk_net
  puts $record "$wrapper: trunk [$trunk getName] ([[$trunk getMaster] getName]) at [centre $trunk] um, joins [$tap getName] ([llength [loads_of $tap]] loads with it), drives [$trunk_net getName]"
  set k 0
  foreach leaf $leaves {
    lassign $leaf buffer run
    set leaf_net [odb::dbNet_create $block eco_reset_${side}_[incr k]]
    incr created
    untie $buffer
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $leaf_net
    puts $record "$wrapper: leaf [$buffer getName] ([[$buffer getMaster] getName]) at [centre $buffer] um drives [$leaf_net getName]:"
    foreach register $run {
      set pin [$register findITerm RESET_B]
      set old [$pin getNet]
      release $old
      lappend touched $old
      $pin disconnect
      $pin connect $leaf_net
      puts $record "  [$register getName]/RESET_B from [$old getName]"
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# touched nets lose their wires and are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $record "nets rerouted: [expr {[llength $touched] + $created}] ([llength $touched] changed, $created new)"
set groups {}
set touched_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    dict set groups $group 1
  }
}
foreach inst $used {
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
  dict set touched_groups $group 1
}
puts $record "spare buffers used: [llength $used]"
puts $record "spare groups drawn on: [dict size $touched_groups] of [dict size $groups]; groups left whole: [expr {[dict size $groups] - [dict size $touched_groups]}]"
close $record

global_route -end_incremental {*}$congestion -congestion_report_file $reports/fifo_reset_eco_congestion.rpt
set options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route -output_drc $reports/fifo_reset_eco_drc.rpt {*}$options

# no diode may be added: an antenna violation fails the ECO
set violations [check_antennas -report_file $reports/fifo_reset_eco_antennas.txt]
check_placement -verbose
if {$violations > 0} {
  fail "$violations nets over the antenna ratio after the reroute"
}

# no extraction in this session: it would drop the router's patches
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
