source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design_name/views"}]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_3_eco"}]
set mode $::env(VIEW_MODE)
set mode_sdc $::env(VIEW_SDC)
set view_sdc $views_dir/${design_name}_$mode.sdc
# with VIEW_CHECK set, the written file is read back and timed instead
set checking [expr {[info exists ::env(VIEW_CHECK)] && $::env(VIEW_CHECK)}]

# slow and fast corners, each with the parasitics of its own view
set view_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
define_corners {*}[dict keys $view_corners]
dict for {corner suffixes} $view_corners {
  lassign $suffixes cell_suffix sram_suffix
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
  }
}
read_db $results_dir/$view_stage.odb
dict for {corner suffixes} $view_corners {
  read_spef -corner $corner $views_dir/${design_name}_$corner.spef
}

set ::clock_tree_built 1
if {$checking} {
  read_sdc $view_sdc
} else {
  read_sdc $mode_sdc
}
set_propagated_clock [all_clocks]

# worst slack, kept for the comparison of the written constraints with the source
set summary [open $views_dir/${design_name}_$mode.[expr {$checking ? "check" : "slack"}] w]
foreach side {max min} {
  foreach report {report_worst_slack report_tns} {
    with_output_to_variable text [list $report -$side -digits 4]
    puts $summary [string trim $text]
  }
}
close $summary

if {!$checking} {
  write_sdc -map_hpins -digits 6 $view_sdc

  # The writer names the first corner's library in each set_driving_cell, which a session of another corner
  # lacks, so the library is taken out and the cell is found in whichever corner is loaded.
  set file [open $view_sdc]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $view_sdc w]
  puts -nonewline $file $text
  close $file
}
