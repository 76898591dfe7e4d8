source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] pin_margin.tcl]
set_thread_count $num_cores

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design_name/views"}]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_3_eco"}]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $results_dir/$view_stage.odb
set block [ord::get_db_block]

# clock ports
# The ports keep USE SIGNAL after the tree is built; only their nets are marked as clocks.
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
    lappend clock_ports [$bterm getName]
  }
}
puts "abstract: clock ports [lsort $clock_ports]"

# every layer in use is blocked over the whole bounding box; the notch and the pin cut-outs are taken out afterwards
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.abstract.lef

# pin cut-outs, in database units
set die [$block getDieArea]
set bin_size 20000
set cutouts {}
set bins {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set margin [pin_margin $layer]
      set cutout [list [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
                       [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]]
      set index [llength $cutouts]
      lappend cutouts [list $layer_name [$bterm getName] $cutout]
      dict lappend pin_boxes "[[$bterm getNet] getName] $layer_name" [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $cutout x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
          dict lappend bins "$layer_name $bx $by" $index
        }
      }
    }
  }
}

# The block's metal in a cut-out goes into the abstract as a second port of the pin whose net it carries, so that
# the chip sees every shape there. Metal of a net without a pin on that layer, or of an instance, stops the view.
set exposed {}
set intruders {}
proc take_shape {layer_name net_name x0 y0 x1 y1} {
  global bins bin_size cutouts pin_boxes exposed intruders
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins "$layer_name $bx $by"]} {
        continue
      }
      foreach index [dict get $bins "$layer_name $bx $by"] {
        lassign [lindex $cutouts $index] - pin cutout
        lassign $cutout cx0 cy0 cx1 cy1
        set piece [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
        lassign $piece px0 py0 px1 py1
        if {$px0 >= $px1 || $py0 >= $py1} {
          continue
        }
        if {![dict exists $pin_boxes "$net_name $layer_name"]} {
          dict set intruders "$net_name $layer_name $pin" 1
          continue
        }
        set inside 0
        foreach pin_box [dict get $pin_boxes "$net_name $layer_name"] {
          lassign $pin_box own_pin bx0 by0 bx1 by1
          if {$px0 >= $bx0 && $py0 >= $by0 && $px1 <= $bx1 && $py1 <= $by1} {
            set inside 1
          }
        }
        if {!$inside} {
          dict set exposed "$layer_name $own_pin $piece" 1
        }
      }
    }
  }
}

proc take_via {via net_name origin_x origin_y} {
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      take_shape [$layer getName] $net_name [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
        [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]
    }
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_bbox [$via getBBox]
        take_via $via $net_name [expr {[$shape xMin] - [$via_bbox xMin]}] [expr {[$shape yMin] - [$via_bbox yMin]}]
      } else {
        take_shape [[$shape getTechLayer] getName] $net_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] origin_x origin_y
        take_via $via $net_name $origin_x $origin_y
      } else {
        take_shape [[$sbox getTechLayer] getName] $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# instances by their outline on every layer that their master draws on
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set layers {}
  foreach obstruction [$master getObstructions] {
    dict set layers [[$obstruction getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL"} {
          dict set layers [[$geometry getTechLayer] getName] 1
        }
      }
    }
  }
  set bbox [$inst getBBox]
  foreach layer_name [dict keys $layers] {
    take_shape $layer_name "instance [$inst getName]" [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
  }
}

foreach intruder [dict keys $intruders] {
  lassign $intruder owner layer_name pin
  puts "abstract: error: $owner has $layer_name metal in the cut-out of $pin"
}
if {[dict size $intruders]} {
  error "[dict size $intruders] cut-outs hold metal that no pin of theirs carries"
}

set table [open $views_dir/$design_name.cutouts.tsv w]
puts $table "kind\tlayer\tpin\tx0\ty0\tx1\ty1"
proc table_row {table kind layer_name pin box} {
  global die
  lassign $box x0 y0 x1 y1
  puts $table [join [list $kind $layer_name $pin [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
                          [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]] "\t"]
}
foreach cutout $cutouts {
  table_row $table cut {*}$cutout
}
foreach piece [dict keys $exposed] {
  lassign $piece layer_name pin x0 y0 x1 y1
  table_row $table wire $layer_name $pin [list $x0 $y0 $x1 $y1]
}
close $table

set margins {}
foreach layer_name [lsort -unique [lmap cutout $cutouts {lindex $cutout 0}]] {
  lappend margins "$layer_name [expr {[pin_margin [[[ord::get_db] getTech] findLayer $layer_name]] / 1000.0}] um"
}
set wired [llength [lsort -unique [lmap piece [dict keys $exposed] {lindex $piece 1}]]]
puts "abstract: [llength $cutouts] pin cut-outs, margins [join $margins {, }]"
puts "abstract: [dict size $exposed] pieces of wire of $wired pins lie in the cut-outs and go to their pins' second port"
