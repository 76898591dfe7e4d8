set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region_order {front_end lane_0 lane_1 lane_2 lane_3 combiner_se combiner_nw}
source [file join [file dirname [info script]] spare_group.tcl]

# registers and cell area of each region
set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
set registers [dict create]
set cell_area [dict create]
foreach region $region_order {
  dict set registers $region {}
  dict set cell_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "front_end" : [$group getName]}]
  dict set cell_area $region [expr {[dict get $cell_area $region] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $flop_masters} {
    set box [$inst getBBox]
    dict lappend registers $region [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# area of one group with its tie cells
set group_area 0.0
set low_pins 0
set high_pins 0
dict for {kind name} $spare_group {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
      continue
    }
    if {[$mterm getName] eq "RESET_B"} {
      incr high_pins
    } else {
      incr low_pins
    }
  }
}
set tie_count [expr {($low_pins + $tie_fanout - 1) / $tie_fanout + ($high_pins + $tie_fanout - 1) / $tie_fanout}]
set tie_master [$db findMaster $tie_low_cell]
set group_area [expr {$group_area + $tie_count * [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc nearest {point centers} {
  set best 0
  set best_distance Inf
  set index 0
  foreach center $centers {
    set d [distance $point $center]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return [list $best $best_distance]
}

# Each region's base count of groups follows its share of the cell area. The
# groups start spread out over the region's registers, farthest first, and
# move to the centres of the registers nearest to them.
set centers [dict create]
foreach region $region_order {
  set points [dict get $registers $region]
  if {[llength $points] == 0} {
    dict set centers $region {}
    continue
  }
  set count [expr {max(1, round($spare_share * [dict get $cell_area $region] / $group_area))}]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set start [lindex $points [lindex [nearest $middle $points] 0]]
  set chosen [list $start]
  set reach [lmap point $points {distance $point $start}]
  while {[llength $chosen] < $count} {
    set far 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[lindex $reach $i] > [lindex $reach $far]} {
        set far $i
      }
    }
    set next [lindex $points $far]
    lappend chosen $next
    set reach [lmap point $points old $reach {expr {min($old, [distance $point $next])}}]
  }

  for {set iteration 0} {$iteration < 10} {incr iteration} {
    set sums [lrepeat [llength $chosen] {0.0 0.0 0}]
    foreach point $points {
      set index [lindex [nearest $point $chosen] 0]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    set chosen [lmap sum $sums center $chosen {
      lassign $sum x y n
      expr {$n > 0 ? [list [expr {$x / $n}] [expr {$y / $n}]] : $center}
    }]
  }

  # A centre can fall on a macro between two clusters of registers, so each
  # group goes to the register nearest its centre.
  dict set centers $region [lmap center $chosen {lindex $points [lindex [nearest $center $points] 0]}]
}

# further groups at the registers still out of reach
set all_points {}
set all_regions {}
foreach region $region_order {
  foreach point [dict get $registers $region] {
    lappend all_points $point
    lappend all_regions $region
  }
}
set placed {}
dict for {region list} $centers {
  lappend placed {*}$list
}
set reach [lmap point $all_points {lindex [nearest $point $placed] 1}]
set added 0
while {1} {
  set far 0
  for {set i 1} {$i < [llength $all_points]} {incr i} {
    if {[lindex $reach $i] > [lindex $reach $far]} {
      set far $i
    }
  }
  if {[lindex $reach $far] <= $spare_plan_reach} {
    break
  }
  set next [lindex $all_points $far]
  dict lappend centers [lindex $all_regions $far] $next
  set reach [lmap point $all_points old $reach {expr {min($old, [distance $point $next])}}]
  incr added
}

# the groups, with their inputs tied and their flops on the clock
set index 0
foreach region $region_order {
  foreach center [lsort -real -index 1 [lsort -real -index 0 [dict get $centers $region]]] {
    create_spare_group $index $region $center
    incr index
  }
}

foreach region $region_order {
  puts [format "spares %s: %d groups for %d registers and %.0f um2 of cells" $region \
    [llength [dict get $centers $region]] [llength [dict get $registers $region]] [dict get $cell_area $region]]
}
puts [format "spares: %d groups of %.1f um2, %d of them for reach beyond %.0f um" $index $group_area $added $spare_plan_reach]
