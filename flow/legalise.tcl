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
# placement, and clock-tree cells (clk*) that the tree puts there.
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
# second chance in windows: the placed cells within CTS_LEGAL_WINDOW (um across, um up and down)
# of each such cell may move too, and no cell further than the window. With every other cell
# locked, the lane channels had no free stretch for a driver buffer within reach (padded by a
# site a side, their cells leave gaps of a few sites), and the global route's repair moved its
# buffers up to 336 um, 42 of them across lane 1's even state macro into the south strip (run
# route-bb); the tree's balancing moved its buffers up to 226 um. A cell that finds no site in
# its window (where a chain of the tree's buffers went in at one point, say) is named by the
# placer (DPL-0035) and left out of the next try, up to eight; set ::window_legalise to 0 to
# skip the windows (the SRAM pin diodes, whose places are the macros' pins).
if {![info exists ::window_legalise]} {
  set ::window_legalise 1
}
# Where ::window_unpadded is 1, a window that fails padded is tried again with its cells unpadded.
# Only where no later step of the stage legalises the cells again with padding: the global
# route's repair and the routed database's repair (flow/global_route.tcl, flow/eco.tcl). On run
# route-bf, padded windows after the global route's repair left 39 of 74 cells without a site
# and 94 of 112 far from their places, and setup fell from 0 in the repair's estimate to
# -5.825 ns.
if {![info exists ::window_unpadded]} {
  set ::window_unpadded 0
}

proc window_placement {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(CTS_LEGAL_WINDOW) wx wy
  set wx [expr {int($wx * $dbu)}]
  set wy [expr {int($wy * $dbu)}]
  # the windows, binned by their centre on a grid of window size
  set bins [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend bins [expr {$x / $wx}],[expr {$y / $wy}] [list $x $y]
  }
  set status [dict create]
  set freed 0
  foreach inst [$block getInsts] {
    set state [$inst getPlacementStatus]
    if {$state ni {PLACED LOCKED}} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set status [$inst getName] [list $state $x $y]
    set inside 0
    set bx [expr {$x / $wx}]
    set by [expr {$y / $wy}]
    foreach key [list $bx,$by [expr {$bx-1}],$by [expr {$bx+1}],$by $bx,[expr {$by-1}] $bx,[expr {$by+1}] \
        [expr {$bx-1}],[expr {$by-1}] [expr {$bx+1}],[expr {$by-1}] [expr {$bx-1}],[expr {$by+1}] [expr {$bx+1}],[expr {$by+1}]] {
      if {![dict exists $bins $key]} {
        continue
      }
      foreach centre [dict get $bins $key] {
        lassign $centre cx cy
        if {abs($x - $cx) <= $wx && abs($y - $cy) <= $wy} {
          set inside 1
          break
        }
      }
      if {$inside} {
        break
      }
    }
    if {$inside} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  set reach [list [expr {$wx / $dbu}] [expr {$wy / $dbu}]]
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $reach} message]
  set log [utl::teeStringEnd]
  set unpadded 0
  if {$failed && $::window_unpadded} {
    # again with the windows' cells unpadded, which they stay for the rest of the step
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dpl::set_padding_inst $inst 0 0
        incr unpadded
      }
    }
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement $reach} message]
    set log [utl::teeStringEnd]
  }
  set ::window_unplaced {}
  foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
    lappend ::window_unplaced $name
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      lassign [dict get $status $name] state x y
      if {$failed} {
        $inst setLocation $x $y
      }
      $inst setPlacementStatus $state
    }
  }
  puts "window legalisation: [llength $cells] cells, $freed cells free in their windows:\
    [expr {$failed ? "[llength $::window_unplaced] found no site, places kept" : "placed"}],\
    $unpadded cells unpadded"
  return [expr {!$failed}]
}

# Up to eight tries; the cells that found no site go to `fallback` (name -> place) and are left
# out of the next. Returns the cells that were placed in their windows.
proc window_tries {cells fallback} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8 && [llength $cells]} {incr pass} {
    if {[window_placement $cells]} {
      return $cells
    }
    # a cell named by the placer, or the one whose window holds a neighbour that it named
    set unplaced [dict create]
    set names [dict create]
    foreach inst $cells {
      dict set names [$inst getName] 1
    }
    foreach name $::window_unplaced {
      if {[dict exists $names $name]} {
        dict set unplaced $name 1
        continue
      }
      set neighbour [$block findInst $name]
      if {$neighbour eq "NULL"} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      set nearest ""
      foreach inst $cells {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $nx) + abs($y - $ny)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest [$inst getName]
          set best $distance
        }
      }
      dict set unplaced $nearest 1
    }
    set kept {}
    foreach inst $cells {
      if {[dict exists $unplaced [$inst getName]]} {
        $inst setLocation {*}[dict get $fallback [$inst getName]]
      } else {
        lappend kept $inst
      }
    }
    if {[llength $kept] == [llength $cells]} {
      break
    }
    set cells $kept
  }
  return {}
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
  set failed [catch {detailed_placement {*}$args} message]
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
    set failed [catch {detailed_placement -max_displacement {400 20}} message]
  }
  foreach inst [$block getInsts] {
    if {[string match STRIPFILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength $open]} {
    puts "strip rows: [llength $open] cells found no site in their windows, legalised with the rows open"
    detailed_placement {*}$args
  }
  if {$failed} {
    # no room outside the rows: the legalisation without them stands, and says so
    puts "strip rows: $message with the rows held, legalised again without them"
    detailed_placement {*}$args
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
