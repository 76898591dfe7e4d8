source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] pin_margin.tcl]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design_name/views"}]
set models $::env(VIEW_MODELS)
set failures 0

proc fail {message} {
  global failures
  puts "views: error: $message"
  incr failures
}

# abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $views_dir/$design_name.lef
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "no macro $design_name in $views_dir/$design_name.lef"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "views: abstract [$master getName], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  [llength $lef_pins] signal pins, supplies [lsort $supply_pins], obstructions on [lsort [dict keys $obstructions]]"

# The L: overlap area, every layer of the grid blocked over both parts of the
# L but for the pin cut-outs, and no obstruction in the notch, where the chip's
# DAC interface routes.
set width [$master getWidth]
set height [$master getHeight]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
if {![dict exists $obstructions OVERLAP]} {
  fail "the abstract has no OVERLAP outline"
} else {
  set area 0
  foreach box [dict get $obstructions OVERLAP] {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set share [expr {$area / (double($width) * $height)}]
  puts "views: outline covers [format %.3f $share] of the bounding box"
  if {abs($share - 0.75) > 0.001} {
    fail "the outline is no L of three quarters"
  }
}

# Pin cut-outs. The first port of a pin is the pin itself, and its cut-out on its own layer is the pin grown by
# one track pitch or the widest spacing, whichever is larger. Further ports hold the block's wire shapes in the
# cut-outs.
set tech [[ord::get_db] getTech]
set cutouts {}
set pin_shapes {}
set wire_shapes {}
foreach mterm [$master getMTerms] {
  set ports [$mterm getMPins]
  foreach box [[lindex $ports 0] getGeometry] {
    set layer [$box getTechLayer]
    set margin [pin_margin $layer]
    dict lappend cutouts [$layer getName] [list [expr {max([$box xMin] - $margin, 0)}] [expr {max([$box yMin] - $margin, 0)}] \
      [expr {min([$box xMax] + $margin, $width)}] [expr {min([$box yMax] + $margin, $height)}]]
    lappend pin_shapes [list [$layer getName] [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach port [lrange $ports 1 end] {
    foreach box [$port getGeometry] {
      lappend wire_shapes [list [[$box getTechLayer] getName] [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

# the parts of a box that neither the holes nor the cover reach, by vertical slabs
proc uncovered {part holes cover} {
  lassign $part x0 y0 x1 y1
  set boxes {}
  set edges [list $x0 $x1]
  foreach box [concat $holes $cover] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      lappend boxes $box
      lappend edges [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]
    }
  }
  set edges [lsort -integer -unique $edges]
  set gaps {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [list [list $y0 $y1]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $left && $bx1 >= $right} {
        set left_over {}
        foreach span $spans {
          lassign $span low high
          if {min($high, $by0) > $low} {
            lappend left_over [list $low [expr {min($high, $by0)}]]
          }
          if {$high > max($low, $by1)} {
            lappend left_over [list [expr {max($low, $by1)}] $high]
          }
        }
        set spans $left_over
      }
    }
    foreach span $spans {
      lappend gaps [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $gaps
}

proc microns {box} {
  return [join [lmap value $box {expr {$value / 1000.0}}] " "]
}

# every layer of the grid blocked over both parts of the L but for the cut-outs
foreach layer_name $blocked_layers {
  set boxes [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]
  set holes [expr {[dict exists $cutouts $layer_name] ? [dict get $cutouts $layer_name] : {}}]
  foreach {part part_box} [list south [list 0 0 $width $half_height] northwest [list 0 $half_height $half_width $height]] {
    set gaps [uncovered $part_box $holes $boxes]
    if {[llength $gaps]} {
      fail "$layer_name is open outside the pin cut-outs at [llength $gaps] places in the $part part of the L, first [microns [lindex $gaps 0]]"
    }
  }
  puts "views: $layer_name checked over the L, [llength $holes] pin cut-outs"
}

# no obstruction within the widest spacing of a pin on its own layer
set close 0
foreach pin_shape $pin_shapes {
  lassign $pin_shape layer_name pin pin_box
  if {![dict exists $obstructions $layer_name]} {
    continue
  }
  set spacing [widest_spacing [$tech findLayer $layer_name]]
  lassign $pin_box px0 py0 px1 py1
  foreach box [dict get $obstructions $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$x0 < $px1 + $spacing && $x1 > $px0 - $spacing && $y0 < $py1 + $spacing && $y1 > $py0 - $spacing} {
      if {$close < 10} {
        fail "$layer_name obstruction [microns $box] lies within [expr {$spacing / 1000.0}] um of pin $pin"
      }
      incr close
    }
  }
}
if {$close > 10} {
  fail "[expr {$close - 10}] more obstructions lie within spacing of a pin"
}
puts "views: $close pairs of obstruction and pin within spacing, [llength $pin_shapes] pin shapes"

# the wire shapes of the further ports stay in the cut-outs
set astray 0
foreach wire_shape $wire_shapes {
  lassign $wire_shape layer_name pin wire_box
  lassign $wire_box x0 y0 x1 y1
  set held 0
  if {[dict exists $cutouts $layer_name]} {
    foreach box [dict get $cutouts $layer_name] {
      lassign $box cx0 cy0 cx1 cy1
      if {$cx0 <= $x0 && $cy0 <= $y0 && $cx1 >= $x1 && $cy1 >= $y1} {
        set held 1
        break
      }
    }
  }
  if {!$held} {
    fail "wire shape [microns $wire_box] of $pin on $layer_name lies outside the pin cut-outs"
    incr astray
  }
}
puts "views: [llength $wire_shapes] wire shapes of further ports, $astray outside the cut-outs"
set in_notch 0
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $half_width && $y1 > $half_height} {
      fail "$layer obstruction [join $box { }] reaches into the notch"
      incr in_notch
    }
  }
}
puts "views: $in_notch obstructions in the notch"

# netlist ports, buses taken bit by bit
set netlist [open $views_dir/$design_name.v]
set in_top 0
set netlist_pins {}
set instances 0
while {[gets $netlist line] >= 0} {
  if {[regexp "^module $design_name\\M" $line]} {
    set in_top 1
  } elseif {$in_top && [regexp {^endmodule} $line]} {
    break
  } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend netlist_pins $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend netlist_pins "$name\[$bit\]"
      }
    }
  } elseif {$in_top && [regexp {^\s*\w+\s+\S+\s*\(\.} $line]} {
    incr instances
  }
}
close $netlist
set netlist_pins [lsort $netlist_pins]
puts "views: netlist, [llength $netlist_pins] ports, $instances instances"
if {$netlist_pins ne $lef_pins} {
  fail "netlist and abstract differ in ports"
}

# each timing model has the abstract's pins, and names those without an arc
define_corners {*}$models
foreach model $models {
  read_liberty -corner $model $views_dir/$model.lib
}
foreach model $models {
  set library [sta::find_liberty $model]
  if {$library eq "NULL"} {
    fail "no library $model"
    continue
  }
  set cell [$library find_liberty_cell $design_name]
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port bus_name] in $supply_pins} {
      continue
    }
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend lib_pins [$port bus_name]
    }
  }
  $ports finish
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    fail "$model model and abstract differ in pins"
  }
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict set timed [$end bus_name] 1
      }
    }
  }
  set untimed [lmap pin $lib_pins {expr {[dict exists $timed $pin] ? [continue] : $pin}}]
  set listed [lrange $untimed 0 11]
  if {[llength $untimed] > 12} {
    lappend listed ...
  }
  puts "views: $model model, [llength $lib_pins] pins, [llength $untimed] without an arc[expr {[llength $untimed] ? " ([join $listed {, }])" : ""}]"
}

if {$failures} {
  error "$failures view checks failed"
}
