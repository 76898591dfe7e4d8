set load_stage 5_2_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The earlier stages time the func mode alone. Here both modes are loaded,
# each at the slow and the fast corner, so that repair sees the scan shift and
# reset removal paths of the shift mode too.
set scene_libraries [dict create]
dict for {corner suffixes} $corner_libraries {
  lassign $suffixes cell_suffix sram_suffix
  set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_$sram_suffix.lib
  }
  dict set scene_libraries $corner $libraries
}
foreach file [dict get $scene_libraries fast] {
  read_liberty $file
}
read_sdc -mode func $sdc_file
set_mode func
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]
set modes {func "" shift shift_}
foreach {mode prefix} $modes {
  dict for {corner libraries} $scene_libraries {
    define_scene $prefix$corner -mode $mode -liberty $libraries
  }
}

# extracted parasitics of a stage, scaled for each corner
proc read_parasitics {stage} {
  global corner_capacitance flow_dir modes results_dir
  foreach {corner factor} $corner_capacitance {
    set file $results_dir/${stage}_$corner.spef
    exec python3 $flow_dir/spef_scale.py $results_dir/$stage.spef $file --factor $factor
    foreach {mode prefix} $modes {
      read_spef -corner $prefix$corner $file
    }
  }
}

proc report_modes {stage} {
  foreach {mode prefix} $::modes {
    puts [format "%s %s: setup wns %.3f ns, tns %.3f ns (slow); hold worst %.3f ns (fast)" $stage $mode \
      [sta::worst_slack -max -scene ${prefix}slow] [sta::total_negative_slack -max -scene ${prefix}slow] \
      [sta::worst_slack -min -scene ${prefix}fast]]
  }
}

proc report_ends {file} {
  sta::redirect_file_begin $file
  foreach {mode prefix} $::modes {
    report_checks -path_delay max -scenes ${prefix}slow -group_path_count 10 -format end -digits 3
    report_checks -path_delay min -scenes ${prefix}fast -group_path_count 10 -format end -digits 3
  }
  sta::redirect_file_end
}

read_parasitics 5_2_route
report_modes 5_2_route
report_ends $reports_dir/5_3_eco_before.rpt

# A macro whose clock lead has left its window on the routed wires gets the
# clock buffer that brings the lead nearest to its aim. The wires stay as
# routed, so the extracted lead of each cell is exact but for the pin
# capacitance. Moving the buffer to another net of the tree was tried first,
# and the estimate of the new wire missed by up to 0.25 ns. The delay cell
# takes about 0.13 ns off a lead that the buffer sizes cannot reach, with a
# slew of 0.10 ns at the macro's clock pin at the slow corner.
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}
foreach wrapper [macro_wrappers] {
  lassign $wrapper macro clocks mean
  set clock_pin "[$macro getName]/[[[lindex $clocks 0] getMTerm] getName]"
  set lead [expr {$mean - [clock_arrival $clock_pin]}]
  if {abs($lead - $macro_clock_lead) <= $macro_clock_tolerance} {
    continue
  }
  foreach iterm [[[lindex $clocks 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set best [list [[$buffer getMaster] getName] $lead]
  foreach size $buffer_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set trial [expr {[lindex [macro_wrappers [string range [$macro getName] 0 end-[string length u_macro]]] 0 2] - [clock_arrival $clock_pin]}]
    if {abs($trial - $macro_clock_lead) < abs([lindex $best 1] - $macro_clock_lead)} {
      set best [list $size $trial]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "eco: macro clock %s lead %.3f ns, %s for %.3f ns" [$macro getName] $lead {*}$best]
}

# setup, then hold and removal
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Decap cells leave with the fill and come back where the repair left their
# sites free. The router has kept its wires clear of them there, which it has
# not done elsewhere.
set decaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    lappend decaps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and changed cells are legalized; the others stay where they are.
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::placed $name] && [dict get $::placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, moved or resized cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets touched, $unwired of them unwired here"
global_route -end_incremental

# decap cells back on the sites that no new or moved cell took, then fill, then the route of the touched nets
set taken [dict create]
foreach inst [$block getInsts] {
  if {![unchanged $inst] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach decap $decaps {
  lassign $decap name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x + [$master getWidth] && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $decaps] decap cells restored"
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
check_antennas
check_placement

# The router's antenna cure refills its gaps, which must hold no decap cell
# of its own.
set strays {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && ![string match $decap_prefix* [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
if {[llength $strays] > 0} {
  error "eco: [llength $strays] decap cells added by the router, such as [lindex $strays 0]"
}

write_db $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def

# timing on extracted wires, both modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_3_eco.spef
read_parasitics 5_3_eco
report_stage 5_3_eco
report_modes 5_3_eco
report_ends $reports_dir/5_3_eco_modes.rpt
