set load_stage 5_1_grt
set load_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_stage.tcl]

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
check_antennas

write_db $results_dir/5_2_route.odb
write_def $results_dir/5_2_route.def

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
read_spef $results_dir/5_2_route.spef
report_stage 5_2_route
