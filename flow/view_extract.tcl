source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design_name/views"}]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_3_eco"}]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $results_dir/$view_stage.odb

# the platform's rules hold one nominal model; the corners scale it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $views_dir/parasitics
write_spef $views_dir/parasitics/${design_name}_nominal.spef
