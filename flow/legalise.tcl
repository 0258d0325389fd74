# Cells that a repair adds or resizes are legalised around the others, which keep their
# places. A full legalisation after a repair moved cells by up to 186 um.
proc placement_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalise_changed {snapshot} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] &&
        [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  puts "legalise: [llength $kept] cells kept in place"
}

# Decap takes every free stretch that one fits, fill cells the rest. Given together, the filler
# placer took fill_8 for some stretches over 20 um (17 on run route-n).
proc place_fillers {} {
  filler_placement -prefix DECAP_ $::env(ROUTE_DECAP_CELLS)
  filler_placement -prefix FILL_ $::env(ROUTE_FILL_CELLS)
  global_connect
}
