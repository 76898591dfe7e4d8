source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] die_size.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# die, core and rows
set core_top_x [expr {$die_width - $core_margin_x}]
set core_top_y [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_top_x $core_top_y]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# The notch's routing blockage keeps one spacing off the notch edges, so the
# dac pins that end on those edges do not touch it.
set notch_x [expr {$half_width + $notch_spacing}]
set notch_y [expr {$half_height + $notch_spacing}]
foreach layer $blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}
odb::dbBlockage_create $block [dbu $half_width] [dbu $half_height] [dbu $die_width] [dbu $die_height]

# macros by master
set role_of_master {
  RM_IHPSG13_1P_512x64_c2_bm_bist gain
  RM_IHPSG13_2P_256x32_c2_bm_bist history
  RM_IHPSG13_1P_512x32_c2_bm_bist bank
  RM_IHPSG13_1P_64x64_c2_bm_bist  tracker
}
set macros [dict create gain {} history {} bank {} tracker {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $role_of_master $master]} {
    dict lappend macros [dict get $role_of_master $master] $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] of $master has no place in the floorplan"
  }
}
foreach {role count} {gain 4 history 4 bank 4 tracker 1} {
  if {[llength [dict get $macros $role]] != $count} {
    error "expected $count $role macros, found [llength [dict get $macros $role]]"
  }
}

# Lane and bank numbers come from the hierarchy (g_lane[2], bank_3, ...); the
# name order is the fallback when a name carries no number.
proc number_by_name {instances token} {
  set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
  set numbered {}
  set index 0
  foreach inst $sorted {
    if {[regexp "${token}\[^0-9\]{0,6}(\[0-9\]+)" [$inst getName] -> number]} {
      dict set numbered $number $inst
    } else {
      puts "warning: no $token number in [$inst getName], taken as $index"
      dict set numbered $index $inst
    }
    incr index
  }
  if {[dict size $numbered] != [llength $instances]} {
    error "$token numbers repeat among [lmap i $instances {$i getName}]"
  }
  return $numbered
}
set gain_of_lane    [number_by_name [dict get $macros gain] lane]
set history_of_lane [number_by_name [dict get $macros history] lane]
set bank_by_number  [number_by_name [dict get $macros bank] bank]
set tracker         [lindex [dict get $macros tracker] 0]

# Signal pins sit on the macro's south edge in R0, so R0 faces its pins down
# and MX faces them up. The halo is wide on the pin edge only.
set keepouts {}
proc place_macro {inst x y orient} {
  global halo_pin_edge halo_other_edge keepouts
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $::dbu}]
  set height [expr {double([$master getHeight]) / $::dbu}]
  set x [expr {0.005 * round($x / 0.005)}]
  set y [expr {0.005 * round($y / 0.005)}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  if {$orient eq "R0"} {
    set below $halo_pin_edge
    set above $halo_other_edge
  } else {
    set below $halo_other_edge
    set above $halo_pin_edge
  }
  # The halo is a hard placement blockage, not an instance halo: pdngen reads
  # instance halos without the orientation and then refuses the rows above MX.
  set keepout [list [expr {$x - $halo_other_edge}] [expr {$y - $below}] \
    [expr {$x + $width + $halo_other_edge}] [expr {$y + $height + $above}]]
  lassign $keepout x1 y1 x2 y2
  odb::dbBlockage_create [ord::get_db_block] [dbu [expr {max($x1, 0)}]] [dbu [expr {max($y1, 0)}]] \
    [dbu [expr {min($x2, $::die_width)}]] [dbu [expr {min($y2, $::die_height)}]]
  lappend keepouts $keepout

  # The macro's Metal1 obstruction counts as wide metal, which needs 0.22 um
  # of space (rule M1.e) where the router keeps only the 0.18 um of narrow
  # lines; a Metal1 blockage a little larger than the macro holds wires off.
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal1] \
    [dbu [expr {$x - $::macro_metal1_margin}]] [dbu [expr {$y - $::macro_metal1_margin}]] \
    [dbu [expr {$x + $width + $::macro_metal1_margin}]] [dbu [expr {$y + $height + $::macro_metal1_margin}]]
  puts [format "macro %-60s %-32s %-2s at %9.3f %9.3f" [$inst getName] [$master getName] $orient $x $y]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# front end, southwest quarter
lassign [macro_size [dict get $bank_by_number 0]] bank_width bank_height
lassign [macro_size $tracker] tracker_width tracker_height
set bank_pair_gap [expr {2 * $halo_other_edge + $bank_channel}]
set cluster_width [expr {2 * $bank_width + $bank_pair_gap}]
set cluster_east  [expr {$half_width - $frontend_east_gap}]
set cluster_west  [expr {$cluster_east - $cluster_width}]
set tracker_y     [expr {$half_height - $macro_edge_gap - $tracker_height}]
set upper_bank_y  [expr {$tracker_y - $tracker_strip - $bank_height}]
set lower_bank_y  [expr {$core_margin_y + $frontend_south_gap}]
set frontend_band [expr {$upper_bank_y - $lower_bank_y - $bank_height}]
if {$frontend_band < 2 * $halo_pin_edge + 40} {
  error "front-end band of [format %.1f $frontend_band] um is too small"
}
set east_bank_x [expr {$cluster_west + $bank_width + $bank_pair_gap}]
place_macro [dict get $bank_by_number 0] $cluster_west $lower_bank_y MX
place_macro [dict get $bank_by_number 1] $east_bank_x  $lower_bank_y MX
place_macro [dict get $bank_by_number 2] $cluster_west $upper_bank_y R0
place_macro [dict get $bank_by_number 3] $east_bank_x  $upper_bank_y R0
# The tracker sits against the west edge, under the northwest arm's macros, so
# that the strip of that arm continues down to the bank cluster and leaves the
# inner corner free for the combiner.
place_macro $tracker $core_margin_x $tracker_y R0

# Lanes: history (MX) at the bottom of the lane, gain (R0) at the top, so the
# edges where two lanes of an arm meet carry no pins.
set lane_height [expr {$half_height / 2.0}]
set lane_box {}
foreach {lane arm_x arm_y side} [list \
    0 $half_width 0            east \
    1 $half_width $lane_height east \
    2 0           $half_height west \
    3 0           [expr {$half_height + $lane_height}] west] {
  set gain [dict get $gain_of_lane $lane]
  set history [dict get $history_of_lane $lane]
  lassign [macro_size $gain] gain_width gain_height
  lassign [macro_size $history] history_width history_height
  set bottom [expr {$arm_y == 0 ? $core_margin_y : $arm_y + $macro_edge_gap / 2.0}]
  set top [expr {$arm_y + $lane_height >= $die_height ? $die_height - $core_margin_y : $arm_y + $lane_height - $macro_edge_gap / 2.0}]
  if {$side eq "west"} {
    set gain_x $core_margin_x
    set history_x $core_margin_x
  } else {
    set gain_x [expr {$die_width - $core_margin_x - $gain_width}]
    set history_x [expr {$die_width - $core_margin_x - $history_width}]
  }
  place_macro $history $history_x $bottom MX
  place_macro $gain $gain_x [expr {$top - $gain_height}] R0
  dict set lane_box $lane [list $arm_x $arm_y [expr {$arm_x + $half_width}] [expr {$arm_y + $lane_height}]]
}

# Rows are cut out of the halos and out of the notch with the core margins, so
# neither placer can put a cell there.
lappend keepouts [list [expr {$half_width - $notch_margin_x}] [expr {$half_height - $notch_margin_y}] $die_width $die_height]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
foreach row $rows {
  set box [$row getBBox]
  set row_bottom [expr {double([$box yMin]) / $dbu}]
  set row_top [expr {double([$box yMax]) / $dbu}]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y2 <= $row_bottom || $y1 >= $row_top} {
      continue
    }
    set cut_from [dbu $x1]
    set cut_to [dbu $x2]
    set pieces {}
    foreach piece $free {
      lassign $piece from to
      if {$cut_to <= $from || $cut_from >= $to} {
        lappend pieces $piece
        continue
      }
      if {$cut_from > $from} {
        lappend pieces [list $from [expr {$from + ($cut_from - $from) / $site_width * $site_width}]]
      }
      if {$cut_to < $to} {
        set start [expr {$from + (($cut_to - $from + $site_width - 1) / $site_width) * $site_width}]
        if {$start < $to} {
          lappend pieces [list $start $to]
        }
      }
    }
    set free $pieces
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $free {
    lassign $piece from to
    set count [expr {($to - $from) / $site_width}]
    if {$count >= 20} {
      odb::dbRow_create $block ${name}_$index $site $from $y $orient HORIZONTAL $count $site_width
      incr index
    }
  }
}

# dac pins, fixed by the DAC interface
set pin_width 0.2
place_pin -pin_name dac_strobe -layer $dac_south_layer -pin_size [list $pin_width $pin_depth] \
  -location [list [expr {$half_width + $dac_first_offset}] [expr {$half_height - $pin_depth / 2.0}]]
for {set k 0} {$k < 64} {incr k} {
  place_pin -pin_name "dac_data\[$k\]" -layer $dac_south_layer -pin_size [list $pin_width $pin_depth] \
    -location [list [expr {$half_width + $dac_first_offset + $dac_south_pitch * ($k + 1)}] [expr {$half_height - $pin_depth / 2.0}]]
  place_pin -pin_name "dac_data\[[expr {64 + $k}]\]" -layer $dac_west_layer -pin_size [list $pin_depth $pin_width] \
    -location [list [expr {$half_width - $pin_depth / 2.0}] [expr {$half_height + $dac_first_offset + $dac_west_pitch * ($k + 1)}]]
}

# other pins on the west and south edges
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set west_low  [format "left:%.2f-%.2f" [expr {0.08 * $half_height}] [expr {0.55 * $half_height}]]
# frame pins stop short of the tracker memory, which lies against the west edge
set west_high [format "left:%.2f-%.2f" [expr {0.60 * $half_height}] [expr {$tracker_y - $halo_other_edge - $macro_edge_gap}]]
set south     [format "bottom:%.2f-%.2f" [expr {0.05 * $half_width}] [expr {0.60 * $half_width}]]
set_io_pin_constraint -pin_names [ports_like {clk rst_n tx_*}] -region $west_low
set_io_pin_constraint -pin_names [ports_like {frame_*}] -region $west_high
set_io_pin_constraint -pin_names [ports_like {ring_* test_mode scan_*}] -region $south
place_pins -hor_layers $dac_west_layer -ver_layers $dac_south_layer -exclude top:* -exclude right:* \
  -corner_avoidance 20

# scan flops before the power grid
source [file join [file dirname [info script]] scan_swap.tcl]

proc common_prefix {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  set prefix [string range $first 0 [expr {$length - 1}]]
  regexp {^(.*[./])} $prefix -> prefix
  if {$prefix eq ""} {
    error "no common hierarchy in $first and $second"
  }
  return $prefix
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

source [file join [file dirname [info script]] macro_front.tcl]

# Units with a region: the lanes, found by the prefix of their two macros, and
# the two combiner parts. Synthesis keeps hierarchical names on registers only,
# so a unit's logic is found as the cone in front of its registers and macros.
# A cell in front of more than one unit, or of any other register, belongs to
# no unit.
set unit_prefixes [dict create]
dict for {lane box} $lane_box {
  dict set unit_prefixes $lane [common_prefix [[dict get $gain_of_lane $lane] getName] [[dict get $history_of_lane $lane] getName]]
}
foreach part {se nw} {
  dict set unit_prefixes $part "u_combiner_$part."
}

set owners [dict create]
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set owner top
  dict for {unit prefix} $unit_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      set owner $unit
    }
  }
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[sequential $source]} {
            continue
          }
          set key [$source getName]
          if {![dict exists $owners $key]} {
            dict set owners $key $owner
            lappend next $source
          } elseif {[dict get $owners $key] ne $owner && [dict get $owners $key] ne "shared"} {
            dict set owners $key shared
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
}

# cells of a unit by name or by the cone in front of its registers, and their area
proc unit_members {unit} {
  set prefix [dict get $::unit_prefixes $unit]
  set members {}
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[string first $prefix $name] == 0 || ([dict exists $::owners $name] && [dict get $::owners $name] eq $unit)} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  return [list $members $area]
}

proc make_region {name boxes members} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $::block $name]
  $region addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [box_area $box]}]
  }
  return $area
}

proc overlap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# the pieces of a box that lie outside another one
proc subtract {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {[box_area [overlap $box $cut]] == 0.0} {
    return [list $box]
  }
  set middle_bottom [expr {max($y1, $cy1)}]
  set middle_top [expr {min($y2, $cy2)}]
  set pieces [list \
    [list $x1 $y1 $x2 $middle_bottom] \
    [list $x1 $middle_top $x2 $y2] \
    [list $x1 $middle_bottom [expr {min($x2, $cx1)}] $middle_top] \
    [list [expr {max($x1, $cx2)}] $middle_bottom $x2 $middle_top]]
  set kept {}
  foreach piece $pieces {
    if {[box_area $piece] > 0.0} {
      lappend kept $piece
    }
  }
  return $kept
}

# The combiner parts sit at the inner corner beside their dac pins, the
# southeast part along the notch's south edge at the top of its arm's strip
# and the northwest part along the notch's west edge at the foot of its arm's
# strip. A part may reach on into the southwest quarter, where its region
# leaves out the macro keep-outs.
set corner_x [expr {$half_width - $notch_margin_x}]
set corner_y [expr {$half_height - $notch_margin_y}]
set combiner_boxes [dict create]
foreach {part pitch edge} [list se $dac_south_pitch $half_width nw $dac_west_pitch $half_height] {
  lassign [unit_members $part] members area
  set length [expr {$edge + $dac_first_offset + 65 * $pitch + $combiner_margin}]
  set reach [dict get $combiner_reach $part]
  set depth [expr {$area / $combiner_density / ($length - $edge + $reach)}]
  for {set pass 0} {$pass < 8} {incr pass} {
    if {$part eq "se"} {
      set boxes [list [list [expr {$corner_x - $reach}] [expr {$corner_y - $depth}] $length $corner_y]]
    } else {
      set boxes [list [list [expr {$corner_x - $depth}] [expr {$corner_y - $reach}] $corner_x $length]]
    }
    foreach keepout $keepouts {
      set boxes [concat {*}[lmap piece $boxes {subtract $piece $keepout}]]
    }
    set short [expr {$area / $combiner_density - [boxes_area $boxes]}]
    set depth [expr {$depth + $short / ($length - $edge + $reach)}]
  }
  make_region combiner_$part $boxes $members
  dict set combiner_boxes $part $boxes
  puts [format "combiner %s: region %s, %d cells of %.0f um2" $part \
    [join [lmap box $boxes {join [lmap v $box {format %.2f $v}]}] " + "] [llength $members] $area]
}

# Each lane keeps its cells in a region of its own half of the arm, from the
# outer edge across its macros and band into the strip. The lanes next to the
# inner corner give up the combiner's corner. A corner lane that trades takes,
# in exchange, the top or foot of the other lane's strip, so both lanes of its
# arm have the same density.
proc lane_macro_area {lane} {
  set area 0.0
  foreach inst [list [dict get $::gain_of_lane $lane] [dict get $::history_of_lane $lane]] {
    lassign [macro_size $inst] width height
    set area [expr {$area + ($width + 2 * $::halo_other_edge) * ($height + $::halo_pin_edge + $::halo_other_edge)}]
  }
  return $area
}

set lane_boxes [dict create]
set lane_cells [dict create]
dict for {lane box} $lane_box {
  lassign $box x1 y1 x2 y2
  dict set lane_boxes $lane [list [list $x1 [expr {$y1 + $lane_region_margin}] $x2 [expr {$y2 - $lane_region_margin}]]]
  dict set lane_cells $lane [unit_members $lane]
}

foreach {lane part} {1 se 2 nw} {
  foreach box [dict get $combiner_boxes $part] {
    lassign $box cx1 cy1 cx2 cy2
    set cut [list [expr {$cx1 - $combiner_gap}] [expr {$cy1 - $combiner_gap}] [expr {$cx2 + $combiner_gap}] [expr {$cy2 + $combiner_gap}]]
    dict set lane_boxes $lane [concat {*}[lmap piece [dict get $lane_boxes $lane] {subtract $piece $cut}]]
  }
}

foreach {lane other} $lane_trades {
  set part [expr {$lane < 2 ? "se" : "nw"}]
  set cells [lindex [dict get $lane_cells $lane] 1]
  set other_cells [lindex [dict get $lane_cells $other] 1]
  set room [expr {[boxes_area [dict get $lane_boxes $lane]] - [lane_macro_area $lane]}]
  set other_room [expr {[boxes_area [dict get $lane_boxes $other]] - [lane_macro_area $other]}]
  set share [expr {($cells * $other_room - $other_cells * $room) / ($cells + $other_cells)}]
  if {$share <= 0.0} {
    continue
  }

  # strip of the other lane between the arm's inner edge and that lane's macros
  lassign [lindex [dict get $lane_boxes $other] 0] ox1 oy1 ox2 oy2
  if {$part eq "se"} {
    set strip_end [expr {min([lindex [[dict get $gain_of_lane $other] getLocation] 0], \
      [lindex [[dict get $history_of_lane $other] getLocation] 0]) / double($dbu) - $halo_other_edge - $combiner_gap}]
    set height [expr {$share / ($strip_end - $ox1)}]
    set piece [list $ox1 [expr {$oy2 - $height}] $strip_end $oy2]
  } else {
    set strip_start 0.0
    foreach inst [list [dict get $gain_of_lane $other] [dict get $history_of_lane $other]] {
      set strip_start [expr {max($strip_start, double([[$inst getBBox] xMax]) / $dbu + $halo_other_edge + $combiner_gap)}]
    }
    set height [expr {$share / ($ox2 - $strip_start)}]
    set piece [list $strip_start $oy1 $ox2 [expr {$oy1 + $height}]]
  }
  lassign $piece px1 py1 px2 py2
  set cut [list $px1 [expr {$py1 - $combiner_gap}] [expr {$px2 + $combiner_gap}] [expr {$py2 + $combiner_gap}]]
  dict set lane_boxes $other [subtract [lindex [dict get $lane_boxes $other] 0] $cut]
  dict set lane_boxes $lane [concat [dict get $lane_boxes $lane] [list $piece]]
}

dict for {lane boxes} $lane_boxes {
  # slivers beside the combiner hold no row
  set kept {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 >= 20.0 && $y2 - $y1 >= 20.0} {
      lappend kept $box
    }
  }
  set boxes $kept
  lassign [dict get $lane_cells $lane] members area
  make_region lane_$lane $boxes $members
  set room [expr {[boxes_area $boxes] - [lane_macro_area $lane]}]
  puts [format "lane %d: region %s, %d cells of %.0f um2 under %s, %.1f%% of the room beside its macros" $lane \
    [join [lmap box $boxes {join [lmap v $box {format %.2f $v}]}] " + "] [llength $members] $area \
    [dict get $unit_prefixes $lane] [expr {100.0 * $area / $room}]]
}

source [file join [file dirname [info script]] dac_front.tcl]

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
