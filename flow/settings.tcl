# inputs and outputs
set design_name   [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "uacr"}]
set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir      [expr {[info exists ::env(SRAM_DIR)] ? $::env(SRAM_DIR) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"}]
set netlist_files [expr {[info exists ::env(SYNTH_NETLIST_FILES)] ? $::env(SYNTH_NETLIST_FILES) : "build/$design_name/synth/$design_name.v"}]
set sdc_file      [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$design_name.sdc"}]
set shift_sdc     [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/${design_name}_shift.sdc"}]
set results_dir   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/$design_name/pnr"}]
set reports_dir   [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$results_dir/reports"}]
set num_cores     [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# liberty corners, cells and SRAMs: slow for setup, fast for hold
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Cells that no repair may use: the kit's reserved cells and the clock gates.
# The decap cells are barred too, because the router refills the gaps that
# its antenna diodes leave, and a decap cell put in after routing breaks
# Metal1 spacing (M1.b). They are placed by name before routing instead.
set dont_use_cells {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_decap_*}

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# floorplan
# The die is the bounding box of the L; its northeast quarter (the notch) is
# blocked. Half the width is a multiple of the x tracks (0.48) and half the
# height one of the rows (3.78, nine y tracks), so that both meet the inner
# corner. The box is wider than tall because the strips beside the arm macros
# carry the vertical routes, and the macros take a fixed part of the width.
set target_utilization 0.62
set die_aspect         1.06
set half_width_step    0.48
set half_height_step   3.78
# The outline is frozen with the RTL at 62.0% on the L (runs/freeze.rst).
# DIE_SIZE, as "width height", overrides it.
set die_size_override  [expr {[info exists ::env(DIE_SIZE)] ? $::env(DIE_SIZE) : "2473.92 2336.04"}]
# The west and east margins are routing channels beside the macros on the
# outer edges; the rows stop less far short of the notch.
set core_margin_x      30.24
set core_margin_y      7.56
set notch_margin_x     10.08
set notch_margin_y     7.56
set track_pitch_x      0.48
set track_pitch_y      0.42
set signal_layers      {Metal1 Metal5}
set blocked_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set notch_spacing      0.21

# macro keep-out in um: pin edge and the other three edges
set halo_pin_edge   30.0
set halo_other_edge 10.0
set macro_metal1_margin 0.30
set macro_edge_gap  12.0

# front end: bank cluster towards the inner side of the southwest quarter,
# tracker strip above the upper banks, band between the bank pairs
set frontend_east_gap  150.0
set frontend_south_gap 90.0
set tracker_strip      150.0
# routing channel between the banks of a pair, beyond their keep-outs, for the
# logic under the lower pair
set bank_channel       60.0

# dac pins from the notch's inner corner
set dac_first_offset 20.16
set dac_south_pitch  5.28
set dac_west_pitch   5.04
set dac_south_layer  Metal2
set dac_west_layer   Metal3
set pin_depth        1.0

# power grid
set rail_width        0.44
set top_strap_width   2.2
set top_strap_pitch   75.6
set top_strap_offset  13.6
set macro_strap_width 1.8
set macro_strap_pitch 16.8
set core_strap_width  1.8
set core_strap_pitch  30.24
set stack_strap_width 1.0

# placement
set place_density       0.62
# one buffer at the pin of every port that switches, taken into a region
# whose edge lies this close
set port_buffer_cell    sg13g2_buf_4
set port_region_reach   20.0

# scan enable tree, eight loads to a buffer, with a delay cell ahead of the clk
# branch (chapter Clocking, section Scan enable); a leaf takes seven, so that
# a metal fix can hang a spare flop's scan enable on any leaf
set scan_enable_fanout  8
set scan_enable_leaf_fanout 7
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_delay   {clk sg13g2_dlygate4sd3_1}
# Timing-driven global placement packs the lanes' logic along their paths and
# left the northwest arm's strip over global-route capacity; placement timing
# holds without it.
set timing_driven       [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 0}]
set place_repair_timing [expr {[info exists ::env(PLACE_REPAIR_TIMING)] ? $::env(PLACE_REPAIR_TIMING) : 1}]

# lane regions fill their half of the arm, less the combiner's corner
set lane_region_margin 2.0

# combiner regions under the dac pins, and the gap to the lane regions around them
set combiner_density 0.55
set combiner_margin  20.0
set combiner_gap     4.0
# The northwest part reaches down this far into the southwest quarter. Its own
# arm's strip is the only way up past the macros on the west edge, so lane 2
# keeps its strip and takes nothing of lane 3's.
set combiner_reach {se 0.0 nw 375.0}
# corner lane and the lane whose strip it shares
set lane_trades {1 0}

# dac registers within this reach of their notch edge, with room for a port
# buffer beside each
set dac_front_reach 36.0
set dac_front_gap   4.32

# wrapper registers in the rows in front of their macro's pin edge: rows taken
# and space left beside each register for its enable mux
set front_rows 6
set front_gap  5.76

# spare cells
# One group holds what a late fix takes in any unit. Groups cluster on the
# registers of each region, a region's base count follows its share of the
# cell area, and further groups go where a register is still out of reach.
# Clusters are planned to a shorter reach than the limit, because the
# legalizer spreads a group's cells around its point.
set spare_group {
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  aoi21   sg13g2_a21oi_1
  mux2    sg13g2_mux2_1
  xor2    sg13g2_xor2_1
  buf     sg13g2_buf_2
  flop    sg13g2_sdfrbpq_1
}
set spare_share      0.01
set spare_reach      150.0
set spare_plan_reach 140.0
set spare_clock      clk
set tie_low_cell     sg13g2_tielo
set tie_high_cell    sg13g2_tiehi
set tie_fanout       8

# scan
set scan_clocks {clk 8 ring_clk 1}
set first_stage_patterns {*.first_q *.first_q$*}
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_out_gate sg13g2_and2_1

# global route: capacity kept back on each layer for the detailed router over
# the core, and in the die margins outside it; a region's share adds to the layer's
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set channel_adjustment 0.10

# Clock tree: clusters of at most eight sinks (the kit's fanout limit). The
# registers behind one gate are sparse (a lane's 328 result registers spread
# over its 0.55 mm2), and eight of them lie within about 130 um, so clusters
# may span 150 um. Light leaves take the smallest buffer. The macro clock pins
# go on a tree net this far ahead of the registers around them.
set max_fanout           8
set cts_cluster_size     $max_fanout
set cts_cluster_diameter 150
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set macro_clock_lead     0.40
set macro_clock_reach    500.0
set macro_clock_buffer   sg13g2_buf_8
set macro_clock_buffer_delay 0.15
set macro_clock_wire_delay   0.0004
set macro_clock_trials   6
# On the routed wires the ECO moves a macro clock whose lead is further than
# this from its aim, so that it stays within 0.3 to 0.5 ns.
set macro_clock_tolerance 0.06

# Repair after the tree keeps setup slack for the step from estimated to
# extracted wires, and a hold margin that the SRAM inputs need.
set setup_margin 0.10
set hold_margin  0.10

# ECO on the routed layout, both modes: setup at the slow corner, hold and
# removal at the fast one. Sign-off extracts the slow corner with maximum and
# the fast corner with minimum RC, so the extracted capacitance is scaled to
# about those before repair. The setup margin also sizes drivers on paths
# that the routed wires brought near the clock: at 0.02 a buf_1 was left
# driving 0.17 pF into a lane's multiplier, 22 ps from failing.
set eco_setup_margin    0.10
set eco_hold_margin     0.05
set corner_capacitance  {slow 1.12 fast 0.88}

# antennas, decoupling and fill
# Decap cells fill the free row area before routing, so that the router keeps
# its wires clear of their Metal1. The router's antenna cure later refills its
# own gaps with fill cells only, since decap_* stays barred from every step.
set antenna_cell sg13g2_antennanp
set decap_cells  {sg13g2_decap_8 sg13g2_decap_4}
set decap_prefix DECAP_
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
