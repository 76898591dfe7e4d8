source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] die_size.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# die, core and rows
set core_top_x [expr {$die_size - $core_margin_x}]
set core_top_y [expr {$die_size - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin_x $core_margin_y $core_top_x $core_top_y]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# The notch's routing blockage keeps one spacing off the notch edges, so the
# dac pins that end on those edges do not touch it.
set notch_start [expr {$half_size + $notch_spacing}]
foreach layer $blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $notch_start] [dbu $notch_start] [dbu $die_size] [dbu $die_size]
}
odb::dbBlockage_create $block [dbu $half_size] [dbu $half_size] [dbu $die_size] [dbu $die_size]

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
    [dbu [expr {min($x2, $::die_size)}]] [dbu [expr {min($y2, $::die_size)}]]
  lappend keepouts $keepout
  puts [format "macro %-60s %-32s %-2s at %9.3f %9.3f" [$inst getName] [$master getName] $orient $x $y]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# front end, southwest quarter
lassign [macro_size [dict get $bank_by_number 0]] bank_width bank_height
lassign [macro_size $tracker] tracker_width tracker_height
set bank_pair_gap [expr {2 * $halo_other_edge}]
set cluster_width [expr {2 * $bank_width + $bank_pair_gap}]
set cluster_east  [expr {$half_size - $frontend_east_gap}]
set cluster_west  [expr {$cluster_east - $cluster_width}]
set tracker_y     [expr {$half_size - $macro_edge_gap - $tracker_height}]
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
set lane_height [expr {$half_size / 2.0}]
set lane_box {}
foreach {lane arm_x arm_y side} [list \
    0 $half_size 0          east \
    1 $half_size $lane_height east \
    2 0          $half_size  west \
    3 0          [expr {$half_size + $lane_height}] west] {
  set gain [dict get $gain_of_lane $lane]
  set history [dict get $history_of_lane $lane]
  lassign [macro_size $gain] gain_width gain_height
  lassign [macro_size $history] history_width history_height
  set bottom [expr {$arm_y == 0 ? $core_margin_y : $arm_y + $macro_edge_gap / 2.0}]
  set top [expr {$arm_y + $lane_height >= $die_size ? $die_size - $core_margin_y : $arm_y + $lane_height - $macro_edge_gap / 2.0}]
  if {$side eq "west"} {
    set gain_x $core_margin_x
    set history_x $core_margin_x
  } else {
    set gain_x [expr {$die_size - $core_margin_x - $gain_width}]
    set history_x [expr {$die_size - $core_margin_x - $history_width}]
  }
  place_macro $history $history_x $bottom MX
  place_macro $gain $gain_x [expr {$top - $gain_height}] R0
  dict set lane_box $lane [list $arm_x $arm_y [expr {$arm_x + $half_size}] [expr {$arm_y + $lane_height}]]
}

# Rows are cut out of the halos and out of the notch with the core margins, so
# neither placer can put a cell there.
lappend keepouts [list [expr {$half_size - $core_margin_x}] [expr {$half_size - $core_margin_y}] $die_size $die_size]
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
  -location [list [expr {$half_size + $dac_first_offset}] [expr {$half_size - $pin_depth / 2.0}]]
for {set k 0} {$k < 64} {incr k} {
  place_pin -pin_name "dac_data\[$k\]" -layer $dac_south_layer -pin_size [list $pin_width $pin_depth] \
    -location [list [expr {$half_size + $dac_first_offset + $dac_south_pitch * ($k + 1)}] [expr {$half_size - $pin_depth / 2.0}]]
  place_pin -pin_name "dac_data\[[expr {64 + $k}]\]" -layer $dac_west_layer -pin_size [list $pin_depth $pin_width] \
    -location [list [expr {$half_size - $pin_depth / 2.0}] [expr {$half_size + $dac_first_offset + $dac_west_pitch * ($k + 1)}]]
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
set west_low  [format "left:%.2f-%.2f" [expr {0.08 * $half_size}] [expr {0.55 * $half_size}]]
set west_high [format "left:%.2f-%.2f" [expr {0.60 * $half_size}] [expr {0.98 * $half_size}]]
set south     [format "bottom:%.2f-%.2f" [expr {0.05 * $half_size}] [expr {0.60 * $half_size}]]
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

# Synthesis keeps hierarchical names on registers only, so a lane's logic is
# found as the cone in front of its registers and macros. A cell in front of
# more than one lane, or of any other register, belongs to no lane.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}
set owners [dict create]
set lane_prefixes [dict create]
dict for {lane box} $lane_box {
  dict set lane_prefixes $lane [common_prefix [[dict get $gain_of_lane $lane] getName] [[dict get $history_of_lane $lane] getName]]
}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set owner top
  dict for {lane prefix} $lane_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      set owner $lane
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

# Each lane keeps its cells in a region of its own half of the arm, from the
# outer edge across its macros and band into the strip. The placer closes a
# region to all other cells, so the region is only as wide as the lane's own
# cells need at the lane density; the rest of the strip stays open.
dict for {lane box} $lane_box {
  set prefix [dict get $lane_prefixes $lane]
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[string first $prefix $name] == 0 || ([dict exists $owners $name] && [dict get $owners $name] eq $lane)} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  lassign $box x1 y1 x2 y2
  set height [expr {$y2 - $y1 - 2 * $lane_region_margin}]
  set macro_width 0.0
  set macro_area 0.0
  foreach inst [list [dict get $gain_of_lane $lane] [dict get $history_of_lane $lane]] {
    lassign [macro_size $inst] width macro_height
    set macro_width [expr {max($macro_width, $width + $halo_other_edge)}]
    set macro_area [expr {$macro_area + ($width + $halo_other_edge) * ($macro_height + $halo_pin_edge + $halo_other_edge)}]
  }
  set width [expr {($member_area / $lane_density + $macro_area) / $height}]
  set width [expr {min($x2 - $x1, max($width, $macro_width + $lane_region_min_strip))}]
  if {$x1 == 0} {
    set x2 [expr {$x1 + $width}]
  } else {
    set x1 [expr {$x2 - $width}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [dbu $x1] [dbu [expr {$y1 + $lane_region_margin}]] \
    [dbu $x2] [dbu [expr {$y2 - $lane_region_margin}]]
  set group [odb::dbGroup_create $block lane_$lane]
  $region addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "lane %d: region %.2f %.2f %.2f %.2f, %d cells of %.0f um2 under %s" $lane \
    $x1 [expr {$y1 + $lane_region_margin}] $x2 [expr {$y2 - $lane_region_margin}] [llength $members] $member_area $prefix]
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
