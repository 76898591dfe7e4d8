# Side of the square bounding box from the synthesized area: the L is three
# quarters of it and holds cells plus macros at the target utilization.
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
  set die_size $die_size_override
} else {
  set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set half [expr {sqrt($l_area / 0.75) / 2.0}]
  set die_size [expr {2.0 * $half_side_step * round($half / $half_side_step)}]
}
set half_size [expr {$die_size / 2.0}]
set l_area [expr {0.75 * $die_size * $die_size}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]

puts [format "die %.2f x %.2f um, quarter %.2f um" $die_size $die_size $half_size]
puts [format "cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area [expr {100.0 * $utilization}]]
