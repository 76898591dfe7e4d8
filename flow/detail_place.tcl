set load_stage 3_2_stitched
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] join_regions.tcl]

# Repair buffers the high-fanout nets, scan_en among them, before legalizing.
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}
join_regions
detailed_placement
check_placement
write_db $results_dir/3_3_detailed.odb
write_def $results_dir/3_3_detailed.def

source [file join [file dirname [info script]] report_place.tcl]
