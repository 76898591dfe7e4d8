set load_stage 4_cts
set load_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_stage.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The macros' abstracts carry no antenna values, so the checker cannot see a
# long net into a macro input or out of a macro output. A diode goes beside
# each driven macro input and beside each gate that a macro drives.
set diode_master [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {net location} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [lrange [$iterm getAvgXY] 1 2]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net [[$load getInst] getLocation]
        }
      }
    }
  }
}
puts "antenna: $diodes diodes at macro pins"
global_connect
detailed_placement
check_placement

# global route
source [file join [file dirname [info script]] route_adjust.tcl]
global_route -congestion_report_file $reports_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# repair on the global routes, which are then brought up to date
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_repaired

# antennas, then decap cells in the free row area and the narrowest fill cells in the gaps too narrow for them
repair_antennas $antenna_cell
check_antennas
filler_placement -prefix $decap_prefix [concat $decap_cells [lrange $fill_cells end-1 end]]
global_connect
check_placement

set decap_count 0
set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $decap_cells} {
    incr decap_count
    set decap_area [expr {$decap_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
  }
}
puts [format "decap: %d cells of %.0f um2, %.1f%% of the free row area" $decap_count $decap_area \
  [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

write_db $results_dir/5_1_grt.odb
write_def $results_dir/5_1_grt.def
