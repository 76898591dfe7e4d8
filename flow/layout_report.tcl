source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "5_3_eco"}]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $results_dir/$stage.odb
file mkdir $reports_dir
set block [ord::get_db_block]

proc such_as {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ", such as [join [lrange $names 0 4] " "]"
}

# placement
# check_placement and check_power_grid stop with an error when they find a
# fault. The error is caught, so that every result line is still printed.
set placement_file $reports_dir/${stage}_placement.rpt
file delete -force $placement_file
if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
  set categories {}
  set faults 0
  if {[file exists $placement_file]} {
    set handle [open $placement_file]
    set text [read $handle]
    close $handle
    set categories [lmap {match name} [regexp -all -inline {"(\w+_failures)"} $text] {set name}]
    set faults [regexp -all {"sources":} $text]
  }
  set noun [expr {$faults == 1 ? "fault" : "faults"}]
  puts "layout: placement illegal, $faults $noun ([join $categories {, }]; [string trim $message])"
} else {
  puts "layout: placement legal"
}

# supply nets
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
puts "layout: supply nets [lsort $supplies]"
foreach supply [lsort $supplies] {
  set error_file $reports_dir/${stage}_grid_$supply.rpt
  file delete -force $error_file
  if {[catch {check_power_grid -net $supply -error_file $error_file} message]} {
    set kinds [dict create]
    if {[file exists $error_file]} {
      set handle [open $error_file]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
          dict incr kinds [string tolower $kind]
        }
      }
      close $handle
    }
    set counts [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
    puts "layout: grid $supply unconnected ($counts; [string trim $message])"
  } else {
    puts "layout: grid $supply connected"
  }
}

# supply pins of every instance
set pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "layout: supply pins off their net [llength $loose] of $pins[such_as $loose]"

# Signal wires. A net is open when its wire does not join all of its
# terminals: shapes of one layer that touch are joined, a via joins its
# layers, and a terminal joins the wire that touches one of its pin shapes.
proc touches {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

proc root {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc net_pieces {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend nodes $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $boxes
  }
  set terminals [llength $nodes]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend nodes $boxes
    } else {
      set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend nodes [list $box]
    }
  }

  set by_layer [dict create]
  set index 0
  foreach boxes $nodes {
    set parent($index) $index
    foreach box $boxes {
      dict lappend by_layer [lindex $box 0] [list $index {*}[lrange $box 1 end]]
    }
    incr index
  }
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 1 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      set first [lindex $boxes $i]
      set right [lindex $first 3]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set second [lindex $boxes $j]
        if {[lindex $second 1] > $right} {
          break
        }
        if {[touches [lrange $first 1 end] [lrange $second 1 end]]} {
          set a [root parent [lindex $first 0]]
          set b [root parent [lindex $second 0]]
          if {$a != $b} {
            set parent($a) $b
          }
        }
      }
    }
  }
  set roots {}
  for {set terminal 0} {$terminal < $terminals} {incr terminal} {
    dict set roots [root parent $terminal] 1
  }
  return [dict size $roots]
}

set signal_nets 0
set unrouted {}
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } elseif {[net_pieces $net] > 1} {
    lappend open [$net getName]
  }
}
puts "layout: unrouted nets [llength $unrouted] of $signal_nets[such_as $unrouted]"
puts "layout: open nets [llength $open] of $signal_nets[such_as $open]"
