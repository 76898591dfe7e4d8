source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] model_wrapper.tcl]
set_thread_count $num_cores

set corner $::env(VIEW_CORNER)
set model_file $::env(FIGURES_MODEL)
set table_file $::env(FIGURES_TABLE)

# The model in a wrapper, its clocks driven as the constraints drive every
# port, 10 fF on each output, nominal delays
set cell_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m40C
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_model_wrapper $model_file [file rootname $table_file].v
create_clock -name clk -period 7.891 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $port_buffer_cell -pin X [get_ports {clk ring_clk}]
set_load 0.010 [all_outputs]
set dac_outputs [get_ports {dac_data[*] dac_strobe}]
set_output_delay 0 -clock clk $dac_outputs

set table [open $table_file.partial w]
puts $table "corner\tfigure\tmin_ns\tmax_ns"

# transition at each clock pin of the model, which its clock tree tables take
foreach clock {clk ring_clk} {
  set pin [get_pins model/$clock]
  puts $table [format "%s\t%s_transition\t%.4f\t%.4f" $corner $clock [get_property $pin slew_min] [get_property $pin slew_max]]
}

# clock to output of the dac ports, from the rising edge at the clock pin of the model
set clock_pin [get_pins model/clk]
set earliest [get_property $clock_pin arrival_min_rise]
set latest [get_property $clock_pin arrival_max_rise]
set low ""
set high ""
foreach port $dac_outputs {
  foreach edge {rise fall} {
    set early [expr {[get_property $port arrival_min_$edge] - $earliest}]
    set late [expr {[get_property $port arrival_max_$edge] - $latest}]
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
}
puts $table [format "%s\tdac_clock_to_output\t%.4f\t%.4f" $corner $low $high]
close $table
file rename -force $table_file.partial $table_file
puts "figures: $corner from $model_file"
