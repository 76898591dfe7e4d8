set load_stage 5_2_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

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

# setup, then hold and removal
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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

# fill, then the route of the touched nets
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
check_antennas
check_placement

# the router's antenna cure refills its gaps, which must hold no decap cell
set decaps [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_decap_*]
if {[llength $decaps] > 0} {
  error "eco: [llength $decaps] decap cells in the layout"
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
