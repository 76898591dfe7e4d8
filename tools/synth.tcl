proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP uacr]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# libraries, standard cells first because the first one sets the units
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# sources
set defines {}
foreach define [setting SYNTH_DEFINES] { lappend defines -define $define }
set includes {}
foreach folder [setting SYNTH_INCLUDES] { lappend includes -include $folder }
read_rtl -top $top {*}$defines {*}$includes [setting SYNTH_FILES]

# registers keep the names and the stored polarity of the RTL, so that the netlist pairs with it
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [setting SYNTH_RESETS]

# the port driver is a global that the constraints read
set port_driver [setting SYNTH_PORT_DRIVER sg13g2_buf_4]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 5 -group_count 5 > $out/paths.rpt
report_worst_slack > $out/slack.rpt
report_tns >> $out/slack.rpt
report_check_types > $out/electrical.rpt
report_memories > $out/memories.rpt
report_self_check > $out/self_check.rpt
