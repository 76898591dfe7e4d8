source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores
file mkdir $results_dir $reports_dir

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
# the slow corner alone, or every corner for the stages from the clock tree on
if {[info exists load_corners]} {
  define_corners {*}[dict keys $corner_libraries]
  dict for {corner suffixes} $corner_libraries {
    lassign $suffixes cell_suffix sram_suffix
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
    }
  }
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

if {[info exists load_stage]} {
  read_db $results_dir/$load_stage.odb
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
} else {
  foreach file $netlist_files {
    read_verilog $file
  }
  link_design $design_name
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
