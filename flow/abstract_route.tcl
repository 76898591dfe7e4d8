source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set route_dir $::env(ROUTE_DIR)
set abstract_lef $::env(ABSTRACT_LEF)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $abstract_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  error "no macro $design_name in $abstract_lef"
}
set dbu_per_micron [$tech getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu_per_micron)}]
}

# Chip: the block with room around it for the fan-out. Pins on the outer edges go to chip pins on the die edge
# in line with them, and the DAC pins on the notch's edges to buffers in the notch.
set fanout_margin [dbu 20.0]
set notch_reach   [dbu 10.0]
set notch_cell    sg13g2_buf_1
set width  [$master getWidth]
set height [$master getHeight]
set half_width  [expr {$width / 2}]
set half_height [expr {$height / 2}]
set die_width  [expr {$width + 2 * $fanout_margin}]
set die_height [expr {$height + 2 * $fanout_margin}]

set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip chip $tech]
set die_microns [list 0 0 [expr {double($die_width) / $dbu_per_micron}] [expr {double($die_height) / $dbu_per_micron}]]
initialize_floorplan -die_area $die_microns -core_area $die_microns -site CoreSite
make_tracks

set macro [odb::dbInst_create $block $master u_$design_name]
$macro setOrigin $fanout_margin $fanout_margin
$macro setPlacementStatus FIRM

set cell_master [$db findMaster $notch_cell]
set site_width  [$cell_master getWidth]
set row_height  [$cell_master getHeight]
proc snap {value step} {
  return [expr {($value / $step) * $step}]
}

# one net for each signal pin, by the edge that the pin's own shape touches
set counts {west 0 south 0 east 0 north 0 notch_north 0 notch_east 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set x0 [expr {[$shape xMin] + $fanout_margin}]
  set y0 [expr {[$shape yMin] + $fanout_margin}]
  set x1 [expr {[$shape xMax] + $fanout_margin}]
  set y1 [expr {[$shape yMax] + $fanout_margin}]
  set depth [expr {max($x1 - $x0, $y1 - $y0)}]
  if {[$shape xMin] == 0} {
    set edge west
    set pin_box [list 0 $y0 $depth $y1]
  } elseif {[$shape yMin] == 0} {
    set edge south
    set pin_box [list $x0 0 $x1 $depth]
  } elseif {[$shape xMax] == $width} {
    set edge east
    set pin_box [list [expr {$die_width - $depth}] $y0 $die_width $y1]
  } elseif {[$shape yMax] == $height} {
    set edge north
    set pin_box [list $x0 [expr {$die_height - $depth}] $x1 $die_height]
  } elseif {[$shape yMax] == $half_height && [$shape xMin] >= $half_width} {
    set edge notch_north
  } elseif {[$shape xMax] == $half_width && [$shape yMin] >= $half_height} {
    set edge notch_east
  } else {
    error "pin $name touches no edge of the outline"
  }
  dict incr counts $edge

  set net [odb::dbNet_create $block $name]
  [$macro findITerm $name] connect $net
  if {$edge in {notch_north notch_east}} {
    # buffers on the row grid, flipped on odd rows so that neighbours share their supply rails
    if {$edge eq "notch_north"} {
      set cell_x [snap [expr {($x0 + $x1) / 2 - $site_width / 2}] $site_width]
      set row [expr {($fanout_margin + $half_height + $notch_reach) / $row_height + 1}]
    } else {
      set cell_x [snap [expr {$fanout_margin + $half_width + $notch_reach}] $site_width]
      set row [expr {($y0 + $y1) / 2 / $row_height}]
    }
    set cell [odb::dbInst_create $block $cell_master notch_$name]
    $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $cell setLocation $cell_x [expr {$row * $row_height}]
    $cell setPlacementStatus FIRM
    [$cell findITerm [expr {[$mterm getIoType] eq "OUTPUT" ? "A" : "X"}]] connect $net
  } else {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [expr {[$mterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin_box
    $bpin setPlacementStatus FIRM
  }
}
puts "abstract route: [llength [$block getNets]] nets, pins by edge: $counts"

# Supply: TopMetal2 straps across the die, and a macro grid that puts a TopVia2 where they cross the block's
# TopMetal1 straps.
set supply_straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set net [odb::dbNet_create $block [$mterm getName]]
    $net setSpecial
    $net setSigType [$mterm getSigType]
    [$macro findITerm [$mterm getName]] connect $net
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_straps [list [$mterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] + $fanout_margin}] \
          [expr {[$box yMin] + $fanout_margin}] [expr {[$box xMax] + $fanout_margin}] [expr {[$box yMax] + $fanout_margin}]]
      }
    }
  }
}
add_global_connection -net VDD -inst_pattern "^u_$design_name\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern "^u_$design_name\$" -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip
add_pdn_stripe -grid chip -layer TopMetal2 -width 2.0 -pitch 100.0 -offset 20.0 -extend_to_boundary
define_pdn_grid -name block -macro -instances u_$design_name
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# every strap of the block takes at least one TopVia2
set landed {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
        continue
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach strap $supply_straps {
        lassign $strap net_name layer_name x0 y0 x1 y1
        if {$net_name eq $supply && $via_x > $x0 && $via_x < $x1 && $via_y > $y0 && $via_y < $y1} {
          dict incr landed $strap
        }
      }
    }
  }
}
set bare [expr {[llength $supply_straps] - [dict size $landed]}]
puts "abstract route: [llength $supply_straps] supply straps, $bare without a TopVia2"

write_def $route_dir/chip_placed.def

# route
set_routing_layers -signal [join $signal_layers -]
global_route -guide_file $route_dir/route.guide
detailed_route -output_drc $route_dir/drc.rpt -no_timing -verbose 1

# results for the judge
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set opens [check_wiring]

# The router may reach a pin through the block's obstruction. Every wire and via of the chip must keep the
# layer's least spacing from the obstruction, as a router that takes the abstract at its word would.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict lappend obstructions [$layer getName] [list [expr {[$box xMin] + $fanout_margin}] [expr {[$box yMin] + $fanout_margin}] \
      [expr {[$box xMax] + $fanout_margin}] [expr {[$box yMax] + $fanout_margin}]]
  }
}
set too_close {}
proc check_clearance {layer net_name x0 y0 x1 y1} {
  global obstructions too_close
  set layer_name [$layer getName]
  if {![dict exists $obstructions $layer_name]} {
    return
  }
  set spacing [$layer getSpacing]
  foreach box [dict get $obstructions $layer_name] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 + $spacing && $bx1 > $x0 - $spacing && $by0 < $y1 + $spacing && $by1 > $y0 - $spacing} {
      dict set too_close $net_name $layer_name
    }
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] origin_x origin_y
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
            check_clearance [$via_box getTechLayer] [$net getName] [expr {$origin_x + [$via_box xMin]}] \
              [expr {$origin_y + [$via_box yMin]}] [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]
          }
        }
      } else {
        check_clearance [$sbox getTechLayer] [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_bbox [$via getBBox]
      set origin_x [expr {[$shape xMin] - [$via_bbox xMin]}]
      set origin_y [expr {[$shape yMin] - [$via_bbox yMin]}]
      foreach via_box [$via getBoxes] {
        if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
          check_clearance [$via_box getTechLayer] [$net getName] [expr {$origin_x + [$via_box xMin]}] \
            [expr {$origin_y + [$via_box yMin]}] [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]
        }
      }
    } else {
      check_clearance [$shape getTechLayer] [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
puts "abstract route: $signal_nets nets, [llength $unrouted] without wire[expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 9] {, }])" : ""}]"
puts "abstract route: $opens wiring faults"
puts "abstract route: [dict size $too_close] nets within spacing of the block's obstruction[expr {[dict size $too_close] ? " ([join [lrange [dict keys $too_close] 0 9] {, }])" : ""}]"
write_def $route_dir/chip.def
