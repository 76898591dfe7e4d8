# clocks
create_clock -name clk -period 7.891 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# Clock edges at the registers may be twice as slow as the kit's own pace, so that a leaf buffer drives a full
# cluster of eight over a wider span and the tree needs fewer buffers.
set_max_transition 0.25 -clock_path [get_clocks clk]

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test pins
# functional operation: the reset synchronizers are in use and the scan chains hold their functional inputs
set_case_analysis 0 [get_ports test_mode]
# scan shift is off, so scan_out stays low and every register loads its functional input
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# the sky130 reference build sets port_driver to its own buffer before reading this file
if {![info exists port_driver]} { set port_driver sg13g2_buf_4 }
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_clk_arrival [at_mean_arrival ring_clk]

# transmit port
set tx_inputs [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$clk_arrival -max 3.9 $tx_inputs
set_input_delay {*}$clk_arrival -min 0.0 $tx_inputs
set_output_delay {*}$clk_arrival -max 3.9 [get_ports tx_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports tx_ready]

# frame port
set frame_inputs [get_ports {frame_valid frame_data[*] frame_last}]
set_input_delay {*}$clk_arrival -max 3.5 $frame_inputs
set_input_delay {*}$clk_arrival -min 0.0 $frame_inputs
set_output_delay {*}$clk_arrival -max 3.5 [get_ports frame_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports frame_ready]

# DAC output
set dac_outputs [get_ports {dac_data[*] dac_strobe}]
set_output_delay {*}$clk_arrival -max 2.8 $dac_outputs
set_output_delay {*}$clk_arrival -min 0.0 $dac_outputs

# register ring
set_input_delay {*}$ring_clk_arrival -max 20.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clk_arrival -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clk_arrival -max 20.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clk_arrival -min 0.0 [get_ports {ring_out[*]}]

# scan chains, held by scan_en in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_arrival -max 3.9 $core_scan_in
set_input_delay {*}$clk_arrival -min 0.0 $core_scan_in
set_output_delay {*}$clk_arrival -max 3.9 $core_scan_out
set_output_delay {*}$clk_arrival -min 0.0 $core_scan_out
set_input_delay {*}$ring_clk_arrival -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clk_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clk_arrival -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clk_arrival -min 0.0 [get_ports {scan_out[8]}]

# resets
set core_reset_sync [get_cells {u_core_reset.first_q* u_core_reset.second_q*}]
# rst_n is asserted asynchronously and, with test_mode low, reaches only its synchronizer's clears, so it is bounded
# to one clk period
set_max_delay 7.891 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# the synchronizer takes the release at any time, so there is no removal check
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

set ring_reset_sync [get_cells {u_ring_reset.first_q* u_ring_reset.second_q*}]
# ring_rst_n likewise into its own synchronizer, with the same bound
set_max_delay 7.891 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# no removal check at the ring synchronizer either
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

source [file join [file dirname [info script]] uacr_mailbox.sdc]
