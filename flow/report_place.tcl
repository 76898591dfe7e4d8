# placed timing, slow corner, functional mode
estimate_parasitics -placement
set timing_report $reports_dir/3_3_detailed_timing.rpt
sta::redirect_file_begin $timing_report
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "timing: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"

# utilization on the L and density of each lane region
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {0.75 * $die_width * $die_height}]
set summary [open $reports_dir/3_3_detailed_floorplan.rpt w]
puts $summary [format "die %.2f x %.2f um, L %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set dx [expr {min($x2, [$rbox xMax]) - max($x1, [$rbox xMin])}]
      set dy [expr {min($y2, [$rbox yMax]) - max($y1, [$rbox yMin])}]
      if {$dx > 0 && $dy > 0} {
        set row_area [expr {$row_area + double($dx) * $dy / $dbu / $dbu}]
      }
    }
  }
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set inside [expr {$inside + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  set members 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set members [expr {$members + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts $summary [format "%s: row area %.0f um2, cells placed %.0f um2 (density %.1f%%), own cells %.0f um2 (%.1f%%)" \
    [$region getName] $row_area $inside [expr {100.0 * $inside / $row_area}] $members [expr {100.0 * $members / $row_area}]]
}
close $summary
puts [exec cat $reports_dir/3_3_detailed_floorplan.rpt]

# global route with the adjustments of the route stage, for its overflow only
source [file join [file dirname [info script]] route_adjust.tcl]
global_route -allow_congestion -congestion_report_file $reports_dir/3_3_congestion.rpt
