# Width and height of the bounding box from the synthesized area: the L is
# three quarters of it and holds cells plus macros at the target utilization.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$die_size_override ne ""} {
  lassign $die_size_override die_width die_height
  if {$die_height eq ""} {
    set die_height $die_width
  }
} else {
  set box_area [expr {($cell_area + $macro_area) / $target_utilization / 0.75}]
  set half_height [expr {$half_height_step * round(sqrt($box_area / $die_aspect) / 2.0 / $half_height_step)}]
  # The width is rounded down, so the utilization is never below the target.
  set half_width [expr {$half_width_step * floor($box_area / $half_height / 4.0 / $half_width_step)}]
  set die_width [format %.2f [expr {2.0 * $half_width}]]
  set die_height [format %.2f [expr {2.0 * $half_height}]]
}
set half_width [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]
set l_area [expr {0.75 * $die_width * $die_height}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]

puts [format "die %.2f x %.2f um, quarter %.2f x %.2f um" $die_width $die_height $half_width $half_height]
puts [format "cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area [expr {100.0 * $utilization}]]
