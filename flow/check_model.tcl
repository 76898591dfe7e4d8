source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design_name/views"}]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_3_eco"}]
set corner $::env(VIEW_CORNER)
set mode_sdc $::env(VIEW_SDC)
set side $::env(CHECK_SIDE)
set table_file $::env(CHECK_TABLE)

# the block: routed netlist with the corner's libraries and SPEF
set view_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$side eq "block"} {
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

# the model: one instance of the Liberty cell in a wrapper with the block's ports
} elseif {$side eq "model"} {
  source [file join [file dirname [info script]] model_wrapper.tcl]
  read_model_wrapper $::env(CHECK_MODEL) [file rootname $table_file].v
} else {
  error "CHECK_SIDE is $side, neither block nor model"
}

# The mode's clocks, case analysis, loads and derates come from its written constraints, in both sessions. The
# model holds the derates in its setup and hold checks, which no derate of the constraints reaches, but its delay
# arcs are nominal and take the derates of the session that reads them, as a cell's do. Uncertainty, drivers and
# the port budgets are left out.
set taken {create_clock set_case_analysis set_load set_timing_derate}
set file [open $mode_sdc]
set command ""
set counts {}
while {[gets $file line] >= 0} {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  set name [lindex [split [string trim $command]] 0]
  if {$name in $taken} {
    eval $command
    dict incr counts $name
  }
  set command ""
}
close $file
puts "check: from $mode_sdc: $counts"
if {![llength [all_clocks]]} {
  error "$mode_sdc defines no clock"
}
set_propagated_clock [all_clocks]

# The clocks are parted, so that each port is timed against the clock of the registers that it reaches only.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group [get_clocks $clock]}]]

set clock_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]
set inputs [lsort [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {$name in $clock_ports ? [continue] : $name}
}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
puts "check: $side, [llength $inputs] inputs, [llength $outputs] outputs, clocks $clocks"

# worst slack of the paths that the arguments select, with the pin at the far end; empty without a path
proc worst {far args} {
  set found {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end $far]]]
    }
  }
  return $found
}

proc record {port clock check transition found} {
  if {$found ne ""} {
    puts $::table [format "%s\t%s\t%s\t%s\t%.5f\t%s" $port $clock $check $transition {*}$found]
  }
}

# One pass with ideal edges at the ports, which fall on the first index of every table, and one with edges between
# two indexes, where the tables are interpolated.
set port_transitions {0.0 0.25}

set table [open $table_file.partial w]
puts $table "port\tclock\tcheck\ttransition_ns\tslack_ns\tfar_pin"
foreach transition $port_transitions {
  set_input_transition $transition [all_inputs]
  foreach clock $clocks {
    # clock to output
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $outputs {
      record $port $clock max_out $transition [worst startpoint -to [get_ports $port] -path_delay max]
      record $port $clock min_out $transition [worst startpoint -to [get_ports $port] -path_delay min]
    }

    # setup and hold at the inputs, with the outputs unconstrained
    unset_output_delay -clock $clock [get_ports $outputs]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
      record $port $clock setup $transition [worst endpoint -from [get_ports $port] -path_delay max]
      record $port $clock hold $transition [worst endpoint -from [get_ports $port] -path_delay min]
    }

    # inputs through to outputs
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $inputs {
      set ends [list -from [get_ports $port] -to [get_ports $outputs]]
      record $port $clock max_through $transition [worst endpoint {*}$ends -path_delay max]
      record $port $clock min_through $transition [worst endpoint {*}$ends -path_delay min]
    }
    unset_output_delay -clock $clock [get_ports $outputs]
    unset_input_delay -clock $clock [get_ports $inputs]
  }
}
close $table
file rename -force $table_file.partial $table_file
puts "check: $side table $table_file"
