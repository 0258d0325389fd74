source flow/libs.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(FLOW_DIR)/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]

# kept instances: pads and every cell inside the clock and scan wrappers, held only while the
# synthesis buffers go, since the resizer cannot buffer a net that reaches a dont_touch pin
set kept_scopes {}
set scopes [open $::env(FLOW_DIR)/synth_scopes.txt]
while {[gets $scopes line] >= 0} {
  lassign $line module name
  if {$module in {cdr_clock_gate cdr_clock_mux cdr_scan_tap}} {
    lappend kept_scopes "$name."
  }
}
close $scopes
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set kept [string match {sg13g2_IOPad*} $master]
  foreach scope $kept_scopes {
    if {[string first $scope $name] == 0} {
      set kept 1
    }
  }
  if {$kept} {
    $inst setDoNotTouch 1
  }
}

# synthesis buffers and tie fanout
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# The outline was frozen with the RTL at the 55% starting utilization (FLOORPLAN_CORE_SIDE), so
# registers added since then raise the utilization inside it; the die follows from the pad ring.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set side $::env(FLOORPLAN_CORE_SIDE)
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.1f %% of a %.2f um core" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}] $side]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(FLOORPLAN_SITE)]
  if {$found != "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {($::env(FLOORPLAN_SEAL) + $::env(FLOORPLAN_BONDPAD) + $::env(FLOORPLAN_PAD_DEPTH) + $::env(FLOORPLAN_RING_SPACE)) * $dbu}]

# whole sites and rows in database units; Metal1 and Metal3 tracks run at 0.42 from the
# die origin and rows at 3.78, so the core starts on both grids
proc grid_up {value pitch} {
  return [expr {int(ceil(double($value) / $pitch)) * $pitch}]
}
set core_x [grid_up $margin $site_width]
set core_y [grid_up $margin $row_height]
set core_width [grid_up [expr {$side * $dbu}] $site_width]
set core_height [grid_up [expr {$side * $dbu}] $row_height]
set die [grid_up [expr {max($core_x + $core_width, $core_y + $core_height) + $margin}] $dbu]
set die [expr {$die / $dbu}]
set core_box [lmap value [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] {
  expr {double($value) / $dbu}
}]

initialize_floorplan -die_area [list 0 0 $die $die] -core_area $core_box -site $::env(FLOORPLAN_SITE)

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $report [format "standard cell area   %10.1f um2" $cell_area]
puts $report [format "macro area           %10.1f um2" $macro_area]
puts $report [format "core                 %10.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]]
puts $report [format "die                  %10.2f x %.2f um" $die $die]
puts $report [format "utilization          %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $::env(FLOW_DIR)/reports/floorplan.txt]

write_db $::env(FLOW_DIR)/floorplan_core.odb
