# The registers that drive dac_data and dac_strobe go into the rows next to
# their pin, inside their combiner region, so that the DAC interface sees a
# clock-to-output that does not depend on the block's internal routes. They
# stay FIRM through global placement, as the wrapper registers do.
proc dac_register {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [sequential [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  error "[$bterm getName] is not driven by a register"
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the pins by their distance from the inner corner
set dac_pins {}
foreach bterm [$block getBTerms] {
  if {[string match dac_* [$bterm getName]]} {
    lassign [box_centre [$bterm getBBox]] x y
    lappend dac_pins [list [expr {abs($x - [dbu $half_width]) + abs($y - [dbu $half_height])}] $bterm $x $y]
  }
}
set dac_pins [lsort -integer -index 0 $dac_pins]

set gap_dbu [expr {int(ceil($dac_front_gap / ($site_width / double($dbu)))) * $site_width}]

# Rows of each combiner region within reach of the pin edge that the region
# lies along, as {y orient spans} with a list of free spans.
set reach_dbu [dbu $dac_front_reach]
set pieces [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match combiner_* $name]} {
    continue
  }
  set spans {}
  foreach rbox [$region getBoundaries] {
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y1 [expr {max([$box yMin], [$rbox yMin])}]
      set y2 [expr {min([$box yMax], [$rbox yMax])}]
      set x1 [expr {max([$box xMin], [$rbox xMin])}]
      set x2 [expr {min([$box xMax], [$rbox xMax])}]
      if {$y1 != [$box yMin] || $y2 != [$box yMax] || $x2 <= $x1} {
        continue
      }
      if {$name eq "combiner_se"} {
        if {[dbu $half_height] - $y1 > $reach_dbu} {
          continue
        }
      } else {
        # the rows end short of the west edge's pins: room there for the buffers
        set x1 [expr {max($x1, [dbu $half_width] - $reach_dbu)}]
        set x2 [expr {$x2 - $gap_dbu}]
        if {$x2 <= $x1} {
          continue
        }
      }
      set x1 [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      lappend spans [list $y1 [$row getOrient] [list [list $x1 $x2]]]
    }
  }
  dict set pieces $name $spans
}

# Each register, nearest pin first, takes the free place closest to its pin,
# and leaves a gap beside it for its port buffer.
set dac_placed 0
set dac_far 0.0
foreach item $dac_pins {
  lassign $item offset bterm pin_x pin_y
  set inst [dac_register $bterm]
  set group [$inst getGroup]
  if {$group eq "NULL" || ![dict exists $pieces [[$group getRegion] getName]]} {
    error "register [$inst getName] of [$bterm getName] is in no combiner region"
  }
  set part [[$group getRegion] getName]
  set width [[$inst getMaster] getWidth]
  set best {}
  set row_index 0
  foreach row [dict get $pieces $part] {
    lassign $row y orient spans
    set span_index 0
    foreach span $spans {
      lassign $span low high
      if {$high - $low >= $width} {
        set x [expr {min(max($pin_x - $width / 2, $low), $high - $width)}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_index $span_index $x $y $orient]
        }
      }
      incr span_index
    }
    incr row_index
  }
  if {$best eq ""} {
    error "no room near [$bterm getName] for [$inst getName]"
  }
  lassign $best cost row_index span_index x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set row [lindex [dict get $pieces $part] $row_index]
  lassign [lindex $row 2 $span_index] low high
  set split {}
  if {$x - $gap_dbu - $low >= $site_width} {
    lappend split [list $low [expr {$x - $gap_dbu}]]
  }
  if {$high - ($x + $width + $gap_dbu) >= $site_width} {
    lappend split [list [expr {$x + $width + $gap_dbu}] $high]
  }
  lset row 2 [lreplace [lindex $row 2] $span_index $span_index {*}$split]
  set rows [dict get $pieces $part]
  lset rows $row_index $row
  dict set pieces $part $rows
  set dac_far [expr {max($dac_far, $cost / double($dbu))}]
  incr dac_placed
}
puts [format "dac front: %d registers placed next to their pins, the farthest %.1f um away" $dac_placed $dac_far]
