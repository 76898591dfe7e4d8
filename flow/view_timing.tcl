source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design_name/views"}]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_3_eco"}]
set corner $::env(VIEW_CORNER)
set mode_sdc $::env(VIEW_SDC)
set library $::env(VIEW_LIBRARY)

# cell and SRAM libraries of each corner
set view_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $view_corners $corner]} {
  error "view corner $corner is none of [dict keys $view_corners]"
}
lassign [dict get $view_corners $corner] cell_suffix sram_suffix

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $results_dir/$view_stage.odb

read_spef $views_dir/${design_name}_$corner.spef
report_parasitic_annotation

# The timing model is written from a copy of the constraints without set_driving_cell, because the model would
# otherwise count the port driver into every arc and the top would see it twice.
set sdc_copy_dir $views_dir/model_sdc/$library
file mkdir $sdc_copy_dir
foreach source_file [glob [file dirname $mode_sdc]/*.sdc] {
  set source [open $source_file]
  set copy [open $sdc_copy_dir/[file tail $source_file] w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_copy_dir/[file tail $mode_sdc]
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $library -cell_name $design_name $views_dir/$library.lib
