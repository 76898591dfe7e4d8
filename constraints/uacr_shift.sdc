# clocks, both from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test pins
# scan test: the reset synchronizers are bypassed, so rst_n and ring_rst_n reach their registers directly
set_case_analysis 1 [get_ports test_mode]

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

# scan chains: 0 to 7 on clk, 8 on ring_clk, a quarter of the period on each side for the tester
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_arrival -max 10.0 $core_scan_in
set_input_delay {*}$clk_arrival -min 0.0 $core_scan_in
set_output_delay {*}$clk_arrival -max 10.0 $core_scan_out
set_output_delay {*}$clk_arrival -min 0.0 $core_scan_out
set_input_delay {*}$ring_clk_arrival -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clk_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clk_arrival -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clk_arrival -min 0.0 [get_ports {scan_out[8]}]

# Scan enable, driven by the tester on each clock that it reaches, with the chains' quarter period on each side.
# Every path from it is timed against both budgets, so its buffering must reach the clk registers no sooner than
# their clock edge when it changes at the ring_clk registers' mean arrival, which comes earlier.
set scan_enable [get_ports scan_en]
set_input_delay {*}$clk_arrival -max 10.0 $scan_enable
set_input_delay {*}$clk_arrival -min 0.0 $scan_enable
set_input_delay {*}$ring_clk_arrival -max 10.0 -add_delay $scan_enable
set_input_delay {*}$ring_clk_arrival -min 0.0 -add_delay $scan_enable

# resets, driven by the tester on the clock of their domain while the synchronizers are bypassed
set_input_delay {*}$clk_arrival -max 10.0 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clk_arrival -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clk_arrival -min 0.0 [get_ports ring_rst_n]

# functional ports keep their operating budgets
set tx_inputs [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$clk_arrival -max 3.9 $tx_inputs
set_input_delay {*}$clk_arrival -min 0.0 $tx_inputs
set_output_delay {*}$clk_arrival -max 3.9 [get_ports tx_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports tx_ready]

set frame_inputs [get_ports {frame_valid frame_data[*] frame_last}]
set_input_delay {*}$clk_arrival -max 3.5 $frame_inputs
set_input_delay {*}$clk_arrival -min 0.0 $frame_inputs
set_output_delay {*}$clk_arrival -max 3.5 [get_ports frame_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports frame_ready]

set dac_outputs [get_ports {dac_data[*] dac_strobe}]
set_output_delay {*}$clk_arrival -max 2.8 $dac_outputs
set_output_delay {*}$clk_arrival -min 0.0 $dac_outputs

set_input_delay {*}$ring_clk_arrival -max 20.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clk_arrival -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clk_arrival -max 20.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clk_arrival -min 0.0 [get_ports {ring_out[*]}]

# register mailbox between clk and ring_clk, which the tester runs unrelated too
source [file join [file dirname [info script]] uacr_mailbox.sdc]
