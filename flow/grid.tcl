set load_stage 1_floorplan
source [file join [file dirname [info script]] load.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. The
# rails run parallel to Metal5, and the grid builder leaves every rail between
# two Metal5 straps unconnected (PDN-0178, then PDN-0179). Narrow Metal4 straps
# under the TopMetal1 straps therefore carry the rails' via stacks up to
# Metal5, where the stacks to TopMetal1 already stood.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $stack_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_offset + ($top_strap_width - $stack_strap_width) / 2.0}] \
  -spacing [expr {$top_strap_pitch / 2.0 - $stack_strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
  -offset [expr {$core_strap_pitch / 4.0}] -spacing [expr {$core_strap_pitch / 2.0 - $core_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only. Metal5 straps
# across each macro reach them; the pitch is short enough that a VDD strap
# lands on the 18.9 um VDDARRAY! pins of the tracker memory.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/2_grid.odb
write_def $results_dir/2_grid.def
