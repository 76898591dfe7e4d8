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
# the model is renamed into place only once its area is set, so a failed step leaves none behind
set model_file $views_dir/$library.lib
write_timing_model -library_name $library -cell_name $design_name $model_file.partial

# The writer's area is that of the cells, not of the outline. The model takes the L instead: the die less the
# notch, which is the placement blockage in the die's northeast corner, as in the abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
      && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    lappend notches $box
  }
}
if {[llength $notches] != 1} {
  error "model area: [llength $notches] placement blockages in the die's northeast corner, not one"
}
set notch [lindex $notches 0]
set units [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
set notch_area [expr {double([$notch dx]) * [$notch dy] / $units / $units}]
set outline_area [format %.3f [expr {$die_area - $notch_area}]]

set source [open $model_file.partial]
set model [read $source]
close $source
set count [regsub -all -line {^(\s*area\s*:\s*)[-0-9.eE+]+\s*;} $model "\\1$outline_area;" model]
if {$count != 1} {
  error "model area: $count area statements in $model_file.partial, not one"
}
set target [open $model_file.partial w]
puts -nonewline $target $model
close $target
file rename -force $model_file.partial $model_file
puts "model area: $outline_area um2, the die's [format %.3f $die_area] less the notch's [format %.3f $notch_area]"
