source [file join [file dirname [info script]] settings.tcl]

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
# L, and no obstruction in the notch, where the chip's DAC interface routes.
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
foreach layer $blocked_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach {part part_box} [list south [list 0 0 $width $half_height] northwest [list 0 $half_height $half_width $height]] {
    lassign $part_box part_x0 part_y0 part_x1 part_y1
    set covered 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $part_x0 && $y0 <= $part_y0 && $x1 >= $part_x1 && $y1 >= $part_y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "$layer is not blocked over the $part part of the L"
    }
  }
}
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
