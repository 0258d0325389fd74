source flow/libs.tcl
read_stage macros

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$|^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and top straps on a ring fed by the pads. The pads' TopMetal1 blockage
# reaches past their supply pins, so pdngen joins the ring to the pads across east and west
# in TopMetal2 only. The north and south supply pads get stubs of their own below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
  -spacing $::env(PDN_TOP_SPACING) -offset $::env(PDN_TOP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
  -spacing $::env(PDN_TOP_SPACING) -offset $::env(PDN_TOP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid: the SRAM supplies run upright on Metal4, so Metal5 stripes cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_WIDTH) -pitch $::env(PDN_SRAM_PITCH) \
  -spacing $::env(PDN_SRAM_SPACING) -offset $::env(PDN_SRAM_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the Metal5 straps over the logic go in a second pass, because the channel repair of the first
# pass cannot serve rails that run parallel to Metal5. The pass repeats the TopMetal1 straps
# to join them.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name logic -voltage_domains CORE
add_pdn_stripe -grid logic -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -spacing $::env(PDN_M5_SPACING) -offset $::env(PDN_M5_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid logic -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
  -spacing $::env(PDN_TOP_SPACING) -offset $::env(PDN_TOP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid logic -layers {Metal5 TopMetal1}
pdngen

# Stubs from the ring to the north and south supply pads, straight onto the pad's pin that
# faces the core. VDD, the outer ring, goes in TopMetal2 onto the pad's TopMetal2 pin above
# the TopMetal1 bus. VSS goes in TopMetal1 under the VDD ring onto the pad's VSS band, the bus
# band nearest the core, with TopVia2 cuts onto its own ring. Each gap over the pin that
# clears the straps' ends gets a stub, unless it is narrower than the ring, and a wider gap
# gets one of PDN_PAD_STUB_WIDTH in its middle.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set ring_layer [$tech findLayer TopMetal2]
set min_width [ord::microns_to_dbu $::env(PDN_RING_WIDTH)]
set max_width [ord::microns_to_dbu $::env(PDN_PAD_STUB_WIDTH)]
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

# TopVia2 cuts of a VSS stub onto the ring
proc stub_via {width height} {
  set block [ord::get_db_block]
  set via_name "pad_stub_via_${width}_${height}"
  set via [$block findVia $via_name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $via_name]
  odb::dbBox_create $via $::stub_layer 0 0 $width $height
  odb::dbBox_create $via $::ring_layer 0 0 $width $height
  set columns [expr {($width - 2 * $::enclosure - $::cut) / $::cut_pitch + 1}]
  set rows [expr {($height - 2 * $::enclosure - $::cut) / $::cut_pitch + 1}]
  set left [expr {($width - ($columns - 1) * $::cut_pitch - $::cut) / 2 / $::grid * $::grid}]
  set bottom [expr {($height - ($rows - 1) * $::cut_pitch - $::cut) / 2 / $::grid * $::grid}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + $column * $::cut_pitch}]
      set y [expr {$bottom + $row * $::cut_pitch}]
      odb::dbBox_create $via $::cut_layer $x $y [expr {$x + $::cut}] [expr {$y + $::cut}]
    }
  }
  return $via
}

set slit_width [ord::microns_to_dbu $::env(PDN_PAD_STUB_SLIT)]
set stub_layer [$tech findLayer TopMetal1]
set stubs 0
foreach {net_name pad_master pin_name layer_name} {VDD sg13g2_IOPadVdd vdd TopMetal2 VSS sg13g2_IOPadVss vss TopMetal1} {
  set net [$block findNet $net_name]
  set layer [$tech findLayer $layer_name]
  set space [$layer getSpacing]
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne $pad_master} {
      continue
    }
    set box [$pad getBBox]
    if {[$box yMin] >= [$core yMax]} {
      set north 1
    } elseif {[$box yMax] <= [$core yMin]} {
      set north 0
    } else {
      continue
    }

    # pin shape nearest the core
    set pin {}
    foreach mpin [[[$pad getMaster] findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set corners {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          set point [odb::new_Point $x $y]
          [$pad getTransform] apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners x0 y0 x1 y1
        set shape_box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        set distance [expr {$north ? [lindex $shape_box 1] - [$core yMax] : [$core yMin] - [lindex $shape_box 3]}]
        if {$pin eq {} || $distance < $pin_distance} {
          set pin $shape_box
          set pin_distance $distance
        }
      }
    }
    if {$pin eq {}} {
      error "pdn: [$pad getName] has no $pin_name pin on $layer_name"
    }
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1

    # ring section between core and pad
    set ring {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $ring_layer && [$sbox getWireShapeType] eq "RING"
            && [$sbox xMin] <= $pin_x0 && [$sbox xMax] >= $pin_x1
            && ($north ? [$sbox yMin] >= [$core yMax] : [$sbox yMax] <= [$core yMin])} {
          set ring $sbox
        }
      }
    }
    if {$ring eq {}} {
      error "pdn: no $net_name ring between the core and [$pad getName]"
    }
    if {$north} {
      set y0 [$ring yMin]
      set y1 $pin_y1
    } else {
      set y0 $pin_y0
      set y1 [$ring yMax]
    }

    # gaps over the pin, clear of the grid's other shapes on the layer
    set gaps [list [list [expr {max($pin_x0, [$box xMin])}] [expr {min($pin_x1, [$box xMax])}]]]
    foreach grid_net [list [$block findNet VDD] [$block findNet VSS]] {
      foreach swire [$grid_net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {$grid_net eq $net || $layer ni [list [$via getTopLayer] [$via getBottomLayer]]} {
              continue
            }
          } elseif {[$sbox getTechLayer] ne $layer || $sbox eq $ring} {
            continue
          }
          if {[$sbox yMax] + $space <= $y0 || [$sbox yMin] - $space >= $y1} {
            continue
          }
          set low [expr {[$sbox xMin] - $space}]
          set high [expr {[$sbox xMax] + $space}]
          set next {}
          foreach gap $gaps {
            lassign $gap a b
            if {$high <= $a || $low >= $b} {
              lappend next $gap
              continue
            }
            if {$low > $a} {
              lappend next [list $a $low]
            }
            if {$high < $b} {
              lappend next [list $high $b]
            }
          }
          set gaps $next
        }
      }
    }

    set wide_gaps {}
    foreach gap $gaps {
      if {[lindex $gap 1] - [lindex $gap 0] >= $min_width} {
        lappend wide_gaps $gap
      }
    }
    if {$wide_gaps eq {}} {
      error "pdn: no room for a stub to [$pad getName]"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach gap $wide_gaps {
      lassign $gap x0 x1
      if {$x1 - $x0 > $max_width} {
        set x0 [expr {($x0 + $x1 - $max_width) / 2 / $grid * $grid}]
        set x1 [expr {$x0 + $max_width}]
      }

      # A stub wider than the deck's slit limit (Slt.c) is drawn as the fewest pieces side by
      # side at the layer's spacing, inside the same span, so the wide run beside the other
      # ring stays as it was.
      set width [expr {$x1 - $x0}]
      set pieces 1
      set piece $width
      set gap_width 0
      if {$width > $slit_width} {
        set space [expr {([$layer getSpacing] + $grid - 1) / $grid * $grid}]
        set pieces 2
        while {($width - ($pieces - 1) * $space) / $pieces > $slit_width} {
          incr pieces
        }
        set piece [expr {($width - ($pieces - 1) * $space) / $pieces / $grid * $grid}]
        set gap_width [expr {($width - $pieces * $piece) / ($pieces - 1) / $grid * $grid}]
      }
      set last_gap [expr {$width - $pieces * $piece - max(0, $pieces - 2) * $gap_width}]

      set left $x0
      for {set index 0} {$index < $pieces} {incr index} {
        set right [expr {$left + $piece}]
        odb::dbSBox_create $swire $layer $left $y0 $right $y1 STRIPE
        incr stubs
        if {$layer ne $ring_layer} {
          odb::dbSBox_create $swire [stub_via $piece [expr {[$ring yMax] - [$ring yMin]}]] $left [$ring yMin] STRIPE
        }
        set left [expr {$right + ($index == $pieces - 2 ? $last_gap : $gap_width)}]
      }
    }
  }
}
puts "pdn: $stubs stubs to the north and south supply pads"

# every supply pin on a net, every macro and cell reached from the pads
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "pdn: $open_pins supply pins unconnected"
}
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $::env(FLOW_DIR)/pdn.odb
