source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set stage [expr {[info exists ::env(DAC_STAGE)] ? $::env(DAC_STAGE) : "5_3_eco"}]
set out_dir $::env(DAC_DIR)
set corner $::env(DAC_CORNER)

# one corner in the session, with the extracted wires of that corner
set dac_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $dac_corners $corner]} {
  error "corner $corner is none of [dict keys $dac_corners]"
}
lassign [dict get $dac_corners $corner] cell_suffix sram_suffix

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $results_dir/$stage.odb
read_spef $results_dir/${stage}_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the register behind each dac pin, through its port buffer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set table [open $out_dir/$corner.tsv w]
puts $table "port\tregister\tpin_x\tpin_y\tregister_x\tregister_y\tlate_ns\tearly_ns"
set ports [concat [list dac_strobe] [lmap k [lsort -integer [lmap p [get_ports dac_data*] {
  regsub {.*\[(\d+)\]} [get_full_name $p] {\1}
}]] {format "dac_data\[%d\]" $k}]]
foreach port $ports {
  set bterm [$block findBTerm $port]
  set register [driver_of [$bterm getNet]]
  while {$register ne "NULL" && [[$register getMaster] findMTerm CLK] eq "NULL"} {
    set input [lindex [lmap iterm [$register getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    set register [driver_of [$input getNet]]
  }
  if {$register eq "NULL"} {
    error "no register drives $port"
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  lassign [centre [$register getBBox]] register_x register_y
  set late [get_property [find_timing_paths -to [get_ports $port] -path_delay max] arrival]
  set early [get_property [find_timing_paths -to [get_ports $port] -path_delay min] arrival]
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.4f\t%.4f" $port [$register getName] \
    $pin_x $pin_y $register_x $register_y $late $early]
}
close $table
puts "dac report: [llength $ports] outputs at the $corner corner into $out_dir/$corner.tsv"
