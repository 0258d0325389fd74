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

# Fillers of a routed database, kept by name, master and place, so that an ECO can put back
# every one that the changed cells leave free. New decap there would put Metal1 beside the
# router's wires, so the gaps that the changes leave get plain fill cells only.
proc filler_snapshot {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DECAP_|FILL_)} [$inst getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

proc restore_fillers {fillers snapshot} {
  set block [ord::get_db_block]
  # cells that the round added, resized or moved, by row
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set dropped 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set clash 0
    if {[dict exists $changed $y]} {
      foreach span [dict get $changed $y] {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix FILL_ECO_ $::env(ROUTE_FILL_CELLS)
  global_connect
  puts "fillers: $restored put back, $dropped left out where the round placed cells"
}

# Legalisation after a repair. Padded by a site on each side, as the detailed router likes, the
# rows round the SRAM pin registers had no room for the 2,100 hold cells of run route-t
# (DPL-0036 on 107 cells); the padding then goes where it does not fit.
proc legalise {} {
  set_placement_padding -global -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    puts "legalise: $message, again without padding"
    set_placement_padding -global -left 0 -right 0
    detailed_placement -max_displacement {1000 200}
  }
}

# Legalisation after a repair session that moves only the cells the repair added or resized,
# with the others locked. Legalising every cell after the tree's repair on run route-w moved
# cells by up to 193 um and took setup from -0.499 ns in the repair's estimate to -3.757 ns.
# Where the changed cells find no room, every cell may move (legalise).
proc legalise_repaired {snapshot} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] &&
        [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  set failed [catch {detailed_placement} message]
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "legalise: $message with [llength $kept] cells locked, again with every cell free"
    legalise
  } else {
    puts "legalise: [llength $kept] cells kept in place"
  }
}
