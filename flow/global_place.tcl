source flow/libs.tcl
read_stage pdn_spares
read_sdc $::env(SDC_FUNC)

set_dont_use $::env(PLACE_DONT_USE)

# board nets stay unbuffered, as in the repair after placement
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
set_routing_layers -signal $::env(PLACE_ROUTING_LAYERS)

set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
# Rows held free in the lane channels while the placer spreads the logic (PLACE_RESERVE,
# name:x0:y0:x1:y1:fraction in um): firm cells of PLACE_RESERVE_CELL, unconnected, cover that
# fraction of each box's rows in a staggered grid, and go again after global placement, so
# that the channels keep room for the tree's, the repairs' and the ECO rounds' cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(PLACE_RESERVE_CELL)]
set reserved {}
foreach spec $::env(PLACE_RESERVE) {
  lassign [split $spec :] name x0 y0 x1 y1 fraction
  set x0 [expr {int($x0 * $dbu)}]
  set y0 [expr {int($y0 * $dbu)}]
  set x1 [expr {int($x1 * $dbu)}]
  set y1 [expr {int($y1 * $dbu)}]
  set width [$master getWidth]
  set pitch [expr {int($width / $fraction)}]
  set count 0
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set lo [expr {max($x0, [$box xMin])}]
    set hi [expr {min($x1, [$box xMax])}]
    set x [expr {$lo + ($index % 3) * $pitch / 3}]
    incr index
    while {$x + $width <= $hi} {
      set sx [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$sx + $width > $hi} {
        break
      }
      set inst [odb::dbInst_create $block $master "RESERVE_${name}_[incr count]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $sx [$box yMin]
      $inst setPlacementStatus FIRM
      lappend reserved $inst
      set x [expr {$x + $pitch}]
    }
  }
  puts "global place: $count reserve cells in $name, [format %.1f [expr {100.0 * $fraction}]]% of its rows"
}

global_placement {*}$options

foreach inst $reserved {
  odb::dbInst_destroy $inst
}

write_db $::env(FLOW_DIR)/place_global.odb
