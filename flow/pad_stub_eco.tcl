# Metal-only ECO on release 1.2's final database (PAD_STUB_START): each ring-to-pad stub of a
# north or south supply pad that is wider than the deck's slit limit (Slt.c) is redrawn as
# narrower stubs side by side over the same pin, the layer's spacing apart, so that no shape
# needs a slit. Each piece keeps the old stub's ends and its cuts onto the ring. No other wire,
# cell or net changes. The pieces stay inside the old stub's span, so the wide TopMetal2 that a
# VDD stub makes of its ring still runs under the 50 um of rule TM2.bR beside the VSS ring.
source flow/libs.tcl
read_db $::env(PAD_STUB_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set max_width [ord::microns_to_dbu $::env(PAD_STUB_MAX_WIDTH)]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set record [open $reports/pad_stub_eco.txt w]

proc fail {text} {
  puts "pad_stub_eco: $text"
  exit 1
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc box_text {x0 y0 x1 y1} {
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# TopVia2 array of the ring's via rule
set via_rule [$tech findViaGenerateRule viaTop2Array]
for {set index 0} {$index < [$via_rule getViaLayerRuleCount]} {incr index} {
  set rule_layer [$via_rule getViaLayerRule $index]
  if {[$rule_layer hasRect]} {
    set cut_layer [$rule_layer getLayer]
    set cut [[$rule_layer getRect] dx]
    set cut_pitch [lindex [$rule_layer getSpacing] 0]
  } else {
    set enclosure [lindex [$rule_layer getEnclosure] 0]
  }
}

proc stub_via {bottom top width height} {
  global block cut_layer cut cut_pitch enclosure grid
  set name "pad_stub_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  odb::dbBox_create $via $bottom 0 0 $width $height
  odb::dbBox_create $via $top 0 0 $width $height
  set columns [expr {($width - 2 * $enclosure - $cut) / $cut_pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / $cut_pitch + 1}]
  set left [expr {($width - ($columns - 1) * $cut_pitch - $cut) / 2 / $grid * $grid}]
  set low [expr {($height - ($rows - 1) * $cut_pitch - $cut) / 2 / $grid * $grid}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + $column * $cut_pitch}]
      set y [expr {$low + $row * $cut_pitch}]
      odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
    }
  }
  return $via
}

# supply pad pins on the top metals, north and south of the core
set pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMax] && [$box yMax] > [$core yMin]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {TopMetal1 TopMetal2}} {
          continue
        }
        set corners {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          set point [odb::new_Point $x $y]
          [$inst getTransform] apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners x0 y0 x1 y1
        lappend pins [list [$net getName] [$layer getName] [$inst getName] \
          [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }
}
if {$pins eq {}} {
  fail "no supply pad pin on TopMetal1 or TopMetal2 north or south of the core"
}

# stubs: supply stripes over such a pin on its own layer, wider than the slit limit
set stubs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer_name [[$sbox getTechLayer] getName]
      foreach pin $pins {
        lassign $pin pin_net pin_layer pad x0 y0 x1 y1
        if {$pin_net ne $net_name || $pin_layer ne $layer_name} {
          continue
        }
        if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} {
          continue
        }
        if {[$sbox getDX] > $max_width} {
          lappend stubs [list $sbox $swire $pad]
        }
        break
      }
    }
  }
}
puts $record "slit limit (Slt.c): [um $max_width] um"
puts $record "stubs wider than the limit: [llength $stubs]"
if {$stubs eq {}} {
  fail "no stub over a supply pad pin is wider than [um $max_width] um"
}

foreach stub $stubs {
  lassign $stub sbox swire pad
  set net [$swire getNet]
  set layer [$sbox getTechLayer]
  set x0 [$sbox xMin]
  set x1 [$sbox xMax]
  set y0 [$sbox yMin]
  set y1 [$sbox yMax]
  set width [expr {$x1 - $x0}]

  # the fewest pieces at the layer's spacing that keep under the limit
  set space [expr {([$layer getSpacing] + $grid - 1) / $grid * $grid}]
  set pieces 2
  while {($width - ($pieces - 1) * $space) / $pieces > $max_width} {
    incr pieces
  }
  set piece [expr {($width - ($pieces - 1) * $space) / $pieces / $grid * $grid}]
  set gap [expr {($width - $pieces * $piece) / ($pieces - 1) / $grid * $grid}]
  set last_gap [expr {$width - $pieces * $piece - ($pieces - 2) * $gap}]

  # cuts of this stub onto its ring
  set vias {}
  foreach other [$swire getWires] {
    if {[$other isVia] && [$other xMin] >= $x0 && [$other xMax] <= $x1 && [$other yMin] >= $y0 && [$other yMax] <= $y1} {
      lappend vias $other
    }
  }
  set via_boxes {}
  foreach via $vias {
    set block_via [$via getBlockVia]
    if {$block_via eq "NULL"} {
      fail "a cut of the stub at [box_text $x0 $y0 $x1 $y1] is no block via"
    }
    lappend via_boxes [list [$block_via getBottomLayer] [$block_via getTopLayer] [$via yMin] [$via yMax]]
  }

  puts $record "[$net getName] [$layer getName] $pad: [box_text $x0 $y0 $x1 $y1], [um $width] um wide, [llength $vias] cut arrays"
  odb::dbSBox_destroy $sbox
  foreach via $vias {
    odb::dbSBox_destroy $via
  }
  set left $x0
  for {set index 0} {$index < $pieces} {incr index} {
    set right [expr {$left + $piece}]
    odb::dbSBox_create $swire $layer $left $y0 $right $y1 STRIPE
    foreach via_box $via_boxes {
      lassign $via_box bottom top via_y0 via_y1
      set via [stub_via $bottom $top $piece [expr {$via_y1 - $via_y0}]]
      odb::dbSBox_create $swire $via $left $via_y0 STRIPE
    }
    puts $record "  piece [expr {$index + 1}]: [box_text $left $y0 $right $y1], [um $piece] um wide, [llength $via_boxes] cut arrays"
    set left [expr {$right + ($index == $pieces - 2 ? $last_gap : $gap)}]
  }
  puts $record "  gap [um $gap] um ([$layer getName] spacing [um [$layer getSpacing]] um)"
}
close $record

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
