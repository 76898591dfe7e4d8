# One spare group at a point, its inputs tied through its own tie cells and
# its flop on the clock. No repair may size, remove or reuse a spare gate. The
# flop stays free, because the tree builder refuses a sink that it may not
# touch.
proc create_spare_group {index region center} {
  global spare_group spare_clock tie_low_cell tie_high_cell tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $spare_clock] getNet]
  set prefix [format "spare_g%03d_%s" $index $region]
  lassign $center x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set low {}
  set high {}
  set untouched {}
  set tie_nets {}
  dict for {kind name} $spare_group {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getName] eq "RESET_B"} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
    if {![string match flop* $kind]} {
      lappend untouched ${prefix}_$kind
    }
  }

  foreach {level kind pins cell pin} [list low tielo $low $tie_low_cell L_LO high tiehi $high $tie_high_cell L_HI] {
    for {set first 0; set tie 0} {$first < [llength $pins]} {incr first $tie_fanout; incr tie} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$tie]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_${level}_$tie]
      $net setSigType SIGNAL
      [$inst findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend untouched [$inst getName]
      lappend tie_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $untouched]
  set_dont_touch [get_nets $tie_nets]
}

# Registers beyond a reach of every spare group, as register name, region and
# point. A group reaches a point when all its cells do.
proc spare_misses {reach} {
  global spare_group scan_twins
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
  set boxes [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> index]} {
      if {[dict exists $boxes $index]} {
        lassign [dict get $boxes $index] x1 y1 x2 y2
        dict set boxes $index [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
      } else {
        dict set boxes $index [list $x $y $x $y]
      }
    } elseif {[[$inst getMaster] getName] in $flop_masters} {
      set group [$inst getGroup]
      lappend registers [list [$inst getName] [expr {$group eq "NULL" ? "front_end" : [$group getName]}] $x $y]
    }
  }
  set misses {}
  foreach register $registers {
    lassign $register name region x y
    set inside 0
    dict for {index box} $boxes {
      lassign $box x1 y1 x2 y2
      if {hypot(max(abs($x - $x1), abs($x - $x2)), max(abs($y - $y1), abs($y - $y2))) <= $reach} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend misses $register
    }
  }
  return [list [dict size $boxes] $misses]
}
