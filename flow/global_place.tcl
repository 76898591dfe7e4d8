set load_stage 2_grid
source [file join [file dirname [info script]] load.tcl]

# global placement
set placement_options [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# wrapper registers held at their macro pins may now be sized and legalized
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $results_dir/3_1_global.odb
write_def $results_dir/3_1_global.def

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# spare cells for metal-only changes
source [file join [file dirname [info script]] spare_cells.tcl]
write_db $results_dir/3_2_stitched.odb
write_def $results_dir/3_2_stitched.def
