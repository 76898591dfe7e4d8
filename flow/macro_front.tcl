# Memory wrapper registers are put in the rows just outside the keep-out of
# their macro's pin edge, at the pin that each one drives or reads, and stay
# FIRM through global placement. The read data of a 512-word macro arrive
# 6.4 to 6.7 ns after its clock, so the capture register must sit at the pin.
set front_masters [dict values $scan_twins]

# macro pin that a wrapper register drives, or reads through its enable mux
proc pin_of_register {flop macro} {
  set net [[$flop findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $macro} {
        return $iterm
      }
    }
  }
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $macro} {
          return $iterm
        }
        if {[$iterm isOutputSignal] && ![sequential $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

proc centre_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set front_gap_dbu [expr {int(ceil($front_gap / ($site_width / double($dbu)))) * $site_width}]
set front_placed 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]
  set box [$macro getBBox]
  set reach [dbu $halo_other_edge]
  set left [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  set pins_down [expr {[$macro getOrient] eq "R0"}]
  set edge [expr {$pins_down ? [$box yMin] - [dbu $halo_pin_edge] : [$box yMax] + [dbu $halo_pin_edge]}]

  # row pieces in front of the pin edge, nearest first
  set lines {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set depth [expr {$pins_down ? $edge - [$rbox yMax] : [$rbox yMin] - $edge}]
    if {$depth < 0 || $depth >= $front_rows * $row_height} {
      continue
    }
    set from [expr {max([$rbox xMin], $left)}]
    set to [expr {min([$rbox xMax], $right)}]
    set from [expr {[$rbox xMin] + (($from - [$rbox xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$to - $from < 40 * $site_width} {
      continue
    }
    lappend lines [list [expr {$depth / $row_height}] [$rbox yMin] [$row getOrient] $from $to]
  }
  if {[llength $lines] == 0} {
    error "no rows in front of [$macro getName]"
  }

  # registers by the pin they serve; control registers of the wrapper go to the clock pin
  set clock_x [centre_x [$macro findITerm A_CLK]]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [lsearch -exact $front_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [pin_of_register $inst $macro]
    lappend registers [list [expr {$iterm eq "NULL" ? $clock_x : [centre_x $iterm]}] $inst]
  }

  # Each register takes the nearest free place over the rows, the left half
  # of them packed from the left end and the right half from the right end. A
  # deeper row costs as much as two row heights of sideways shift.
  set registers [lsort -integer -index 0 $registers]
  set middle [expr {[llength $registers] / 2}]
  set order [concat [lrange $registers 0 [expr {$middle - 1}]] [lreverse [lrange $registers $middle end]]]
  set index 0
  foreach item $order {
    lassign $item target inst
    set rightward [expr {$index < $middle}]
    incr index
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_cost 0
    set line_index 0
    foreach line $lines {
      lassign $line depth y orient low high
      if {$rightward} {
        set x [expr {max($low, min($target - $width / 2, $high - $width))}]
        set x [expr {$low + (($x - $low + $site_width - 1) / $site_width) * $site_width}]
      } else {
        set x [expr {min($high - $width, max($target - $width / 2, $low))}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
      }
      if {$x >= $low && $x + $width <= $high} {
        set cost [expr {abs($x + $width / 2 - $target) + 2 * $depth * $row_height}]
        if {$best < 0 || $cost < $best_cost} {
          set best $line_index
          set best_cost $cost
          set best_x $x
        }
      }
      incr line_index
    }
    if {$best < 0} {
      error "no room in front of [$macro getName] for [$inst getName]"
    }
    lassign [lindex $lines $best] depth y orient low high
    $inst setOrient $orient
    $inst setLocation $best_x $y
    $inst setPlacementStatus FIRM
    if {$rightward} {
      lset lines $best 3 [expr {$best_x + $width + $front_gap_dbu}]
    } else {
      lset lines $best 4 [expr {$best_x - $front_gap_dbu}]
    }
    incr front_placed
  }
  puts [format "front of %s: %d registers in %d row pieces" [$macro getName] [llength $registers] [llength $lines]]
}
puts "front: $front_placed wrapper registers placed at their macro pins"
