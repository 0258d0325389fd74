# Cells that a repair adds or resizes are legalised around the others, which keep their
# places. A full legalisation after a repair moved cells by up to 186 um.
# The places are kept too (::snapshot_places), so that restore_fillers also sees the cells that a
# window legalisation moved aside.
proc placement_snapshot {} {
  set masters [dict create]
  set ::snapshot_places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set ::snapshot_places [$inst getName] [$inst getLocation]
  }
  return $masters
}

proc legalise_changed {snapshot {fence 1}} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] &&
        [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  if {$fence} {
    fenced_placement
  } else {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set before [$inst getName] [$inst getLocation]
      }
    }
    detailed_placement
    window_retry $before {}
  }
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  puts "legalise: [llength $kept] cells kept in place"
}

# Decap takes every free stretch that one fits, fill cells the rest. Given together, the filler
# placer took fill_8 for some stretches over 20 um (17 on run route-n). With decap alone it
# stopped on a free row of 2,908 sites (DPL-0002, run route-af), which decap of 7 and 4 sites
# filled greedily up to 3 sites short; and a second pass of fill cells after a first that held
# fill_1 overlapped the first pass's cells. One pass of decap and the narrowest fill cell fills
# every gap, decap first.
proc place_fillers {} {
  filler_placement -prefix DECAP_ [concat $::env(ROUTE_DECAP_CELLS) [lindex $::env(ROUTE_FILL_CELLS) end]]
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

proc fill_gaps {prefix} {
  set block [ord::get_db_block]
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
    [lmap name $::env(ROUTE_FILL_CELLS) {[ord::get_db] findMaster $name}]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # macros with their halos and hard placement blockages
  set walls {}
  set halo [expr {int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set placed 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set spans {}
    if {[dict exists $taken [$rbox yMin]]} {
      set spans [dict get $taken [$rbox yMin]]
    }
    foreach wall $walls {
      lassign $wall wx0 wy0 wx1 wy1
      if {$wy0 < [$rbox yMax] && [$rbox yMin] < $wy1} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list [$rbox xMax] [$rbox xMax]]
    set x [$rbox xMin]
    foreach span $spans {
      lassign $span sx0 sx1
      set sx0 [expr {min($sx0, [$rbox xMax])}]
      while {$x < $sx0} {
        set filled 0
        foreach master $masters {
          if {$x + [$master getWidth] <= $sx0} {
            set inst [odb::dbInst_create $block $master "$prefix[incr placed]"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$rbox yMin]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            set filled 1
            break
          }
        }
        if {!$filled} {
          break
        }
      }
      set x [expr {max($x, $sx1)}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x >= [$rbox xMax]} {
        break
      }
    }
  }
  return $placed
}

proc restore_fillers {fillers snapshot {prefix FILL_ECO_}} {
  set block [ord::get_db_block]
  # cells that the round added, resized or moved, by row; the places are those of the last
  # snapshot, which the caller took with `snapshot`
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName] ||
        ([info exists ::snapshot_places] && [dict exists $::snapshot_places $name] &&
         [dict get $::snapshot_places $name] ne [$inst getLocation])} {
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
  # The filler placer overlapped the decap pass's cells in the gaps (DPL-0033, an ECO round on
  # route-af), so the gaps get plain fill cells here, widest first.
  set refilled [fill_gaps $prefix]
  global_connect
  puts "fillers: $restored put back, $dropped left out where the round placed cells, $refilled fill cells in the gaps"
}

# The rows between a band macro and the core's north or south edge hold the probe and reset
# synchronizers at the pads and their clock branches. With no wall there, the legalisation
# after the tree's repair on run route-z put 450 repair, hold and lane cells into them, across
# the macro from their nets, and global routing overflowed over the macros (capacity 0 in the
# vertical direction) and then through the pad ring. A fence region over those rows keeps
# every later legalisation out of them: its group holds the cells that stood there after
# placement, and clock-tree cells (clk*) that the tree puts there. The rows under the floorplan's
# soft blockages (flow/macro_place.py: behind the band macros and in the passages west of the odd
# banks and the FIFO macros) are held the same way, since the detailed placer does not read soft
# blockages: the first ECO round on route-bh's routed database put hold cells of lane 1's channel
# into the passages beside F1 and O1 and into the south strip, up to 206 um from their places.
proc strip_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [expr {int($::env(CTS_STRIP_LIMIT) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    if {[$box yMin] - [$core yMin] < $limit} {
      lappend boxes [list [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - $halo}]]
    }
    if {[$core yMax] - [$box yMax] < $limit} {
      lappend boxes [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [$core yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The detailed placer crashed (signal 11 in checkPadding) on its second call in a session
# with a fence region, so the rows are kept by fill instead: a legalisation runs as usual, and
# the cells that it moved into the rows from outside go back to where they stood, the rows'
# free sites get temporary fixed fill cells, and the placer runs again. Cells that stood in the
# rows before (the synchronizers, the tree's branches, a repair's buffers at their drivers)
# stay.
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The detailed placer does not count spacer cells (fill, decap) as taken (DPL-0037), so the
# rows are held by plain core cells of every width, unconnected and removed again after it.
proc fill_strips {boxes} {
  set block [ord::get_db_block]
  set height [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$height yMax] - [$height yMin]}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set by_width [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && [$master getHeight] == $height &&
          [$master getWidth] % $site == 0 && ![dict exists $by_width [expr {[$master getWidth] / $site}]]} {
        dict set by_width [expr {[$master getWidth] / $site}] $master
      }
    }
  }
  set widths [lsort -integer -decreasing [dict keys $by_width]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    # a site clear on each side, for the placement padding of the cells that stay
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
  }
  set placed 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1} {
        continue
      }
      set lo [expr {max($x0, [$rbox xMin])}]
      set hi [expr {min($x1, [$rbox xMax])}]
      set spans {}
      if {[dict exists $taken [$rbox yMin]]} {
        set spans [lsort -integer -index 0 [dict get $taken [$rbox yMin]]]
      }
      lappend spans [list $hi $hi]
      set x [expr {$origin + (($lo - $origin + $site - 1) / $site) * $site}]
      foreach span $spans {
        lassign $span sx0 sx1
        if {$sx1 <= $x} {
          continue
        }
        set free [expr {(min($sx0, $hi) - $x) / $site}]
        while {$free > 0} {
          set chosen 0
          foreach width $widths {
            if {$width <= $free && ($free - $width == 0 || $free - $width >= [lindex $widths end])} {
              set chosen $width
              break
            }
          }
          if {!$chosen} {
            break
          }
          set inst [odb::dbInst_create $block [dict get $by_width $chosen] "STRIPFILL_[incr placed]"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$rbox yMin]
          $inst setPlacementStatus FIRM
          set x [expr {$x + $chosen * $site}]
          set free [expr {$free - $chosen}]
        }
        set x [expr {max($x, $origin + (($sx1 - $origin + $site - 1) / $site) * $site)}]
        if {$x >= $hi} {
          break
        }
      }
    }
  }
  return $placed
}

proc strip_intruders {before boxes} {
  set intruders {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [dict get $before $name] bx by
    if {[inside_any $x $y $boxes] && ![inside_any $bx $by $boxes]} {
      lappend intruders $inst
    }
  }
  return $intruders
}

# Cells that the legaliser could not place near their places, or placed far from them, get a
# second chance in windows (window_tries): each goes to the nearest place within CTS_LEGAL_WINDOW
# (um along the rows each way, um up and down) where its row neighbours, shifted along the row,
# make room, and no cell moves further than the window. With every other cell locked, the lane
# channels had no free stretch for a driver buffer within reach (padded by a site a side, their
# cells leave gaps of a few sites), and the global route's repair moved its buffers up to 336 um,
# 42 of them across lane 1's even state macro into the south strip (run route-bb); the tree's
# balancing moved its buffers up to 226 um. Set ::window_legalise to 0 to skip the windows (the
# SRAM pin diodes, whose places are the macros' pins).
if {![info exists ::window_legalise]} {
  set ::window_legalise 1
}
# Where ::window_unpadded is 1, a cell that fits in no window padded by a site a side is tried
# again without padding. Only where no later step of the stage legalises the cells again with
# padding: the global route's repair and the routed database's repair (flow/global_route.tcl,
# flow/eco.tcl). On run route-bf, padded windows after the global route's repair left 39 of 74
# cells without a site and 94 of 112 far from their places, and setup fell from 0 in the
# repair's estimate to -5.825 ns.
if {![info exists ::window_unpadded]} {
  set ::window_unpadded 0
}
# What a shifted neighbour costs in a window, in um of the cell's own displacement. On a routed
# database every shifted cell's nets are routed again (flow/eco.tcl).
if {![info exists ::window_shift_cost]} {
  set ::window_shift_cost 0
}

# The rows' cells, for the window legalisation: per row (by index in the block's rows) a list of
# {x0 x1 name movable} sorted by x0, in database units. Cells that the caller places (`skip`) are
# left out. Fixed, firm and macro cells, and cells that cross a row's end, stand as walls.
proc window_rows {skip} {
  set block [ord::get_db_block]
  set rows {}
  set by_y [dict create]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] \
      [lindex [$row getOrigin] 0] [$row getOrient]]
    dict lappend by_y [$box yMin] $index
    set row_height [expr {[$box yMax] - [$box yMin]}]
    incr index
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $skip $name]} {
      continue
    }
    set state [$inst getPlacementStatus]
    if {$state ni {PLACED LOCKED FIRM FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set movable [expr {$state in {PLACED LOCKED} && ![[$inst getMaster] isBlock]}]
    # a cell on one row, or a wall over every row that its box crosses
    if {[dict exists $by_y [$box yMin]] && [$box yMax] - [$box yMin] == $row_height} {
      set candidates [dict get $by_y [$box yMin]]
    } else {
      set candidates {}
      dict for {y indices} $by_y {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
          lappend candidates {*}$indices
        }
      }
    }
    foreach i $candidates {
      lassign [lindex $rows $i] rx0 ry0 rx1 ry1
      if {[$box yMin] >= $ry1 || [$box yMax] <= $ry0 || $x0 >= $rx1 || $x1 <= $rx0} {
        continue
      }
      set keep [expr {$movable && [$box yMin] == $ry0 && [$box yMax] == $ry1 && $x0 >= $rx0 && $x1 <= $rx1}]
      dict lappend cells $i [list $x0 $x1 $name $keep]
    }
  }
  set lists {}
  for {set i 0} {$i < [llength $rows]} {incr i} {
    if {[dict exists $cells $i]} {
      lappend lists [lsort -integer -index 0 [dict get $cells $i]]
    } else {
      lappend lists {}
    }
  }
  return [list $rows $lists]
}

# One cell into one row between xlo and xhi (database units), its neighbours shifted along the row
# as far as needed and never past a wall or the window. Cells keep `gap` between them where they
# stood at least that far apart. Returns {cost x shifts} or {} where the cell does not fit; shifts
# is a list of {index x0} for the row's cells that move.
proc window_fit {row cells width want xlo xhi gap} {
  lassign $row rx0 ry0 rx1 ry1 site origin
  set lo [expr {max($xlo, $rx0)}]
  set hi [expr {min($xhi, $rx1)}]
  # the free stretch between walls round the wanted place: cells partly outside the window are
  # walls too
  set left {}
  set right {}
  set start $lo
  set end $hi
  set index 0
  foreach cell $cells {
    lassign $cell x0 x1 name movable
    # cells just outside the window keep the gap too
    if {$x1 <= $lo} {
      set start [expr {max($start, $x1 + $gap)}]
      incr index
      continue
    }
    if {$x0 >= $hi} {
      set end [expr {min($end, $x0 - $gap)}]
      break
    }
    if {!$movable || $x0 < $lo || $x1 > $hi} {
      if {$x1 <= $want} {
        set start [expr {max($start, $x1 + $gap)}]
        set left {}
        set right {}
      } elseif {$x0 >= $want + $width} {
        set end [expr {min($end, $x0 - $gap)}]
        break
      } else {
        # a wall over the wanted place: the side with more room
        if {$x0 - $lo >= $hi - $x1} {
          set end [expr {min($end, $x0 - $gap)}]
          break
        } else {
          set start [expr {max($start, $x1 + $gap)}]
          set left {}
          set right {}
        }
      }
    } elseif {($x0 + $x1) / 2 < $want + $width / 2} {
      lappend left [list $index $x0 $x1]
    } else {
      lappend right [list $index $x0 $x1]
    }
    incr index
  }
  set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
  set end [expr {$origin + (($end - $origin) / $site) * $site}]
  # the latest place of each right cell and the earliest of each left cell, packed against the
  # stretch's ends with `gap` (or their old distance, if less) between them
  set latest $end
  set next_x0 ""
  for {set i [expr {[llength $right] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $right $i] idx x0 x1
    set g [expr {$next_x0 eq "" ? 0 : min($gap, $next_x0 - $x1)}]
    set latest [expr {$latest - $g - ($x1 - $x0)}]
    if {$latest < $x0} {
      set latest $x0
    }
    set next_x0 $x0
  }
  if {[llength $right]} {
    lassign [lindex $right 0] idx x0 x1
    set max_x [expr {$latest - $gap - $width}]
  } else {
    set max_x [expr {$end - $width}]
  }
  set earliest $start
  set last_x1 ""
  foreach item $left {
    lassign $item idx x0 x1
    set g [expr {$last_x1 eq "" ? 0 : min($gap, $x0 - $last_x1)}]
    set earliest [expr {$earliest + $g}]
    if {$earliest > $x0} {
      set earliest $x0
    }
    set earliest [expr {$earliest + ($x1 - $x0)}]
    set last_x1 $x1
  }
  set min_x [expr {[llength $left] ? $earliest + $gap : $start}]
  set min_x [expr {$origin + (($min_x - $origin + $site - 1) / $site) * $site}]
  set max_x [expr {$origin + (($max_x - $origin) / $site) * $site}]
  if {$min_x > $max_x} {
    return {}
  }
  set x [expr {$origin + round(double($want - $origin) / $site) * $site}]
  set x [expr {min(max($x, $min_x), $max_x)}]
  # push the neighbours
  set shifts {}
  set cost [expr {abs($x - $want)}]
  set edge [expr {$x + $width}]
  set g $gap
  set before ""
  foreach item $right {
    lassign $item idx x0 x1
    if {$before ne ""} {
      set g [expr {min($gap, $x0 - $before)}]
    }
    set before $x1
    set need [expr {$edge + $g}]
    if {$x0 < $need} {
      lappend shifts [list $idx $need]
      incr cost [expr {$need - $x0}]
      set edge [expr {$need + $x1 - $x0}]
    } else {
      set edge $x1
    }
  }
  set edge $x
  set g $gap
  set after ""
  for {set i [expr {[llength $left] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $left $i] idx x0 x1
    if {$after ne ""} {
      set g [expr {min($gap, $after - $x1)}]
    }
    set after $x0
    set need [expr {$edge - $g}]
    if {$x1 > $need} {
      set nx [expr {$need - ($x1 - $x0)}]
      lappend shifts [list $idx $nx]
      incr cost [expr {$x0 - $nx}]
      set edge $nx
    } else {
      set edge $x0
    }
  }
  return [list $cost $x $shifts]
}

# Cells that a legalisation placed far from their places, or could not place near them, are
# placed again each in its window (CTS_LEGAL_WINDOW: um along the rows each way, um up and down),
# in the order of their names: on the nearest row and place where the cell fits with its row
# neighbours shifted along the row within the window, padded by a site where it fits so and
# without padding otherwise. Cells that fit nowhere in their windows take their places from
# `fallback` (name -> place), which are held for them meanwhile. Returns the cells that were
# placed in their windows.
# This replaces a detailed placement of the windows' cells: where its search for a site failed,
# its rip-up pass (ordered by memory address in the placer) made two runs of the tree stage from
# one placement differ (routes route-bg and route-bh).
proc window_tries {cells fallback} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(CTS_LEGAL_WINDOW) wx wy
  set wx [expr {int($wx * $dbu)}]
  set wy [expr {int($wy * $dbu)}]
  set skip [dict create]
  foreach inst $cells {
    dict set skip [$inst getName] 1
  }
  lassign [window_rows $skip] rows lists
  # each cell's fallback place is held for it (as a wall) until it finds a place in its window,
  # so that a cell that finds none can go there
  set row_of [dict create]
  set index 0
  foreach row $rows {
    dict lappend row_of [lindex $row 1] $index
    incr index
  }
  foreach inst $cells {
    set name [$inst getName]
    lassign [dict get $fallback $name] fx fy
    set box [$inst getBBox]
    set fx1 [expr {$fx + [$box xMax] - [$box xMin]}]
    if {![dict exists $row_of $fy]} {
      continue
    }
    foreach i [dict get $row_of $fy] {
      lassign [lindex $rows $i] rx0 ry0 rx1
      if {$fx < $rx1 && $fx1 > $rx0} {
        lset lists $i [lsort -integer -index 0 [concat [lindex $lists $i] [list [list $fx $fx1 $name 0]]]]
      }
    }
  }
  set placed {}
  set failed {}
  set shifted [dict create]
  set pads [expr {$::window_unpadded ? {1 0} : {1}}]
  set shift_cost [expr {int($::window_shift_cost * $dbu)}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    lassign [$inst getLocation] cx cy
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    # its own fallback place is open to it
    set name [$inst getName]
    set held {}
    lassign [dict get $fallback $name] fx fy
    if {[dict exists $row_of $fy]} {
      foreach j [dict get $row_of $fy] {
        set list [lindex $lists $j]
        set k [lsearch -exact -index 2 $list $name]
        if {$k >= 0} {
          lappend held $j [lindex $list $k]
          lset lists $j [lreplace $list $k $k]
        }
      }
    }
    set best {}
    foreach pad $pads {
      for {set i 0} {$i < [llength $rows]} {incr i} {
        set row [lindex $rows $i]
        lassign $row rx0 ry0 rx1 ry1 site
        if {$ry1 - $ry0 != $height || abs($ry0 - $cy) > $wy || $rx1 <= $cx - $wx || $rx0 >= $cx + $wx + $width} {
          continue
        }
        set fit [window_fit $row [lindex $lists $i] $width $cx [expr {$cx - $wx}] [expr {$cx + $wx + $width}] [expr {2 * $pad * $site}]]
        if {![llength $fit]} {
          continue
        }
        set cost [expr {[lindex $fit 0] + abs($ry0 - $cy) + $shift_cost * [llength [lindex $fit 2]]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $i {*}[lrange $fit 1 end]]
        }
      }
      if {[llength $best]} {
        break
      }
    }
    if {![llength $best]} {
      foreach {j entry} $held {
        lset lists $j [lsort -integer -index 0 [concat [lindex $lists $j] [list $entry]]]
      }
      lappend failed $inst
      continue
    }
    lassign $best cost i x shifts
    set row [lindex $rows $i]
    set cells_in_row [lindex $lists $i]
    foreach shift $shifts {
      lassign $shift idx nx
      set cell [lindex $cells_in_row $idx]
      lassign $cell x0 x1 name movable
      set other [$block findInst $name]
      lassign [$other getLocation] ox oy
      # a locked cell (the others of a locked legalisation) moves all the same
      set state [$other getPlacementStatus]
      $other setPlacementStatus PLACED
      $other setLocation [expr {$ox + $nx - $x0}] $oy
      $other setPlacementStatus $state
      dict set shifted $name 1
      lset cells_in_row $idx [list $nx [expr {$nx + $x1 - $x0}] $name $movable]
    }
    # the row's orientation, mirrored about y as the cell was
    set orient [lindex $row 6]
    if {[$inst getOrient] in {MY R180}} {
      set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
    }
    set state [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    lassign [$inst getLocation] ox oy
    set b0 [[$inst getBBox] xMin]
    $inst setLocation [expr {$ox + $x - $b0}] [expr {$oy + [lindex $row 1] - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus $state
    lappend cells_in_row [list $x [expr {$x + $width}] [$inst getName] 1]
    lset lists $i [lsort -integer -index 0 $cells_in_row]
    lappend placed $inst
  }
  foreach inst $failed {
    set state [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[dict get $fallback [$inst getName]]
    $inst setPlacementStatus $state
  }
  puts "window legalisation: [llength $cells] cells, [llength $placed] placed in their windows,\
    [dict size $shifted] neighbours shifted, [llength $failed] at the legaliser's places"
  return $placed
}

# Cells that a legalisation moved further than CTS_LEGAL_FAR (um) from where they stood before
# it, if they stood on the rows: a tree's buffer that its builder put over a macro, or within a
# macro's halo, has no row within a window of its place. On run route-bf's first try, 126 such
# cells after the tree and 974 after its balancing found no site in their windows.
proc far_moved {before} {
  set block [ord::get_db_block]
  set far [expr {$::env(CTS_LEGAL_FAR) * [$block getDbUnitsPerMicron]}]
  set halo [expr {int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set walls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set core [$block getCoreArea]
  set moved {}
  set ::far_off_rows 0
  foreach name [lsort [dict keys $before]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [dict get $before $name] bx by
    lassign [$inst getLocation] x y
    if {abs($x - $bx) + abs($y - $by) <= $far} {
      continue
    }
    set box [$inst getBBox]
    set bx1 [expr {$bx + [$box getDX]}]
    set by1 [expr {$by + [$box getDY]}]
    set on_rows [expr {$bx >= [$core xMin] && $bx1 <= [$core xMax] && $by >= [$core yMin] && $by1 <= [$core yMax]}]
    foreach wall $walls {
      lassign $wall wx0 wy0 wx1 wy1
      if {$bx < $wx1 && $wx0 < $bx1 && $by < $wy1 && $wy0 < $by1} {
        set on_rows 0
        break
      }
    }
    if {$on_rows} {
      lappend moved $inst
    } else {
      incr ::far_off_rows
    }
  }
  return $moved
}

# After a legalisation, the far-moved cells go back to where they stood and are legalised in
# their windows; those that find no site keep the legalisation's place. The strip rows are held
# by fill cells meanwhile.
proc window_retry {before boxes} {
  if {!$::window_legalise} {
    return
  }
  set block [ord::get_db_block]
  set moved [far_moved $before]
  if {![llength $moved]} {
    if {$::far_off_rows} {
      puts "window legalisation: $::far_off_rows cells moved over $::env(CTS_LEGAL_FAR) um from places off the rows"
    }
    return
  }
  set off $::far_off_rows
  set legal [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      dict set legal [$inst getName] [$inst getLocation]
    }
  }
  foreach inst $moved {
    $inst setLocation {*}[dict get $before [$inst getName]]
  }
  if {[llength $boxes]} {
    fill_strips $boxes
  }
  set placed [window_tries $moved $legal]
  foreach inst [$block getInsts] {
    if {[string match STRIPFILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength $placed]} {
    dict for {name location} $legal {
      [$block findInst $name] setLocation {*}$location
    }
  }
  puts "window legalisation: [llength $moved] cells had moved over $::env(CTS_LEGAL_FAR) um from\
    places on the rows ($off from places off them), [llength $placed] placed in their windows,\
    [llength [far_moved $before]] still over"
}

# A detailed placement of `cells` alone, every other placed cell locked meanwhile; returns
# {failed message}. The placer's rip-up pass, which runs where its search for a site fails,
# orders cells by memory address; with the others locked it has no cell to rip up, and the
# legalisation repeats exactly. With every cell free, the legalisation after the strips were
# filled differed between two runs of the tree stage from one placement (14 against 20 failed
# searches in the first balancing step).
proc placement_of {cells args} {
  set names [dict create]
  foreach inst $cells {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement {*}$args} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [list $failed $message]
}

proc fenced_placement {args} {
  set block [ord::get_db_block]
  set boxes [strip_boxes]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  if {![llength $boxes]} {
    detailed_placement {*}$args
    window_retry $before {}
    return
  }
  detailed_placement {*}$args
  set intruders [strip_intruders $before $boxes]
  puts "strip rows: [llength $intruders] cells moved into them"
  if {![llength $intruders]} {
    window_retry $before $boxes
    return
  }
  foreach inst $intruders {
    $inst setLocation {*}[dict get $before [$inst getName]]
  }
  set fills [fill_strips $boxes]
  # the cells may go further along the rows than the caller allows, since a lane channel can be
  # full within reach, but not much further across them, which would cross the macros again.
  # Up to 2,000 sites along, the driver buffers of the global route's repair that stood beside
  # drivers in the strips went up to 1.3 mm away (run route-bb), and setup fell from -2.7 to
  # -5.9 ns; 400 sites (192 um) is the most that a repair's cell may move, and beyond it the
  # strips take it. Before that, the cells get their windows; those that find no site there
  # stand where they stood and are legalised with the strips open.
  lassign [placement_of $intruders {*}$args] failed message
  set open {}
  if {$failed && $::window_legalise} {
    puts "strip rows: $message, again in windows"
    set placed [window_tries $intruders $before]
    if {[llength $placed]} {
      set failed 0
      foreach inst $intruders {
        if {$inst ni $placed} {
          lappend open $inst
        }
      }
    }
  }
  if {$failed} {
    puts "strip rows: $message, again with a wider reach"
    lassign [placement_of $intruders -max_displacement {400 20}] failed message
  }
  foreach inst [$block getInsts] {
    if {[string match STRIPFILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength $open]} {
    puts "strip rows: [llength $open] cells found no site in their windows, legalised with the rows open"
    lassign [placement_of $open {*}$args] open_failed message
    if {$open_failed} {
      error $message
    }
  }
  if {$failed} {
    # no room outside the rows: the legalisation without them stands, and says so
    puts "strip rows: $message with the rows held, legalised again without them"
    lassign [placement_of $intruders {*}$args] failed message
    if {$failed} {
      error $message
    }
  }
  puts "strip rows: $fills cells held them while [llength $intruders] cells were legalised,\
    [llength [strip_intruders $before $boxes]] of them still inside"
  window_retry $before $boxes
}

# Legalisation after a repair. Padded by a site on each side, as the detailed router likes, the
# rows round the SRAM pin registers had no room for the 2,100 hold cells of run route-t
# (DPL-0036 on 107 cells); the padding then goes where it does not fit.
proc legalise {} {
  set_placement_padding -global -left 1 -right 1
  if {[catch {fenced_placement} message]} {
    puts "legalise: $message, again without padding"
    set_placement_padding -global -left 0 -right 0
    fenced_placement -max_displacement {1000 200}
  }
}

# Legalisation after a repair session that moves only the cells the repair added or resized,
# with the others locked. Legalising every cell after the tree's repair on run route-w moved
# cells by up to 193 um and took setup from -0.499 ns in the repair's estimate to -3.757 ns.
# Where the changed cells find no room, every cell may move (legalise). A resized cell that
# the locked legalisation puts further than CTS_LEGALISE_REACH from its place gets its old cell
# and place back, and the rest is legalised again: on run route-au three nor3 gates of the
# framer's fetch path, upsized, found room only 434 to 465 um away, and the take_pin path fell
# from +0.151 ns in the repair's estimate to -1.727 ns. Legalising every cell instead moved
# others by up to 625 um and broke the core reset's recovery by 0.684 ns.
proc legalise_repaired {snapshot} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set changed [$inst getName] [$inst getLocation]
    }
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    set kept {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] &&
          [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    }
    set_placement_padding -global -left 1 -right 1
    set failed [catch {fenced_placement} message]
    if {$failed} {
      # the changed cells without padding, the others still locked
      puts "legalise: $message with [llength $kept] cells locked, again without padding"
      set_placement_padding -global -left 0 -right 0
      set failed [catch {fenced_placement -max_displacement {1000 40}} message]
    }
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }
    if {$failed} {
      puts "legalise: $message with [llength $kept] cells locked, again with every cell free"
      legalise
      return
    }
    puts "legalise: [llength $kept] cells kept in place"
    if {$pass > 0} {
      return
    }
    set reach [expr {$::env(CTS_LEGALISE_REACH) * [$block getDbUnitsPerMicron]}]
    set far {}
    foreach name [lsort [dict keys $snapshot]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict get $snapshot $name] eq [[$inst getMaster] getName] || ![dict exists $changed $name]} {
        continue
      }
      lassign [dict get $changed $name] x y
      lassign [$inst getLocation] nx ny
      if {abs($nx - $x) + abs($ny - $y) > $reach} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $snapshot $name]]
        $inst setLocation $x $y
        lappend far $name
      }
    }
    if {![llength $far]} {
      return
    }
    puts "legalise: [llength $far] resized cells went over $::env(CTS_LEGALISE_REACH) um and keep their old cells: $far"
  }
}

# Setup repair can string buffers in series on a side path and then fail on it: after the
# tree's repair of run route-z, the worst path (lane 1's window sum) ran through 22 rebuffer
# buf_1 cells in a row, 3.8 ns of its 8.9. Chains of at least `min` such buffers, each driving
# only the next, are taken out again; the caller repairs once more without buffering.
proc remove_rebuffer_chains {min} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_prev [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$out getBTerms]] == 0 &&
        [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_prev [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  set chains 0
  foreach start [dict keys $next] {
    if {[dict exists $has_prev $start]} {
      continue
    }
    set chain [list $start]
    set name $start
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min} {
      lappend names {*}$chain
      incr chains
    }
  }
  puts "rebuffer chains: $chains of $min or more buffers, [llength $names] buffers removed"
  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
