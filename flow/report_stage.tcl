source [file join [file dirname [info script]] clock_arrival.tcl]

# setup at the slow corner, hold at the fast one, the clock tree and the macro clocks
proc report_stage {stage} {
  global reports_dir
  set file $reports_dir/${stage}_timing.rpt
  sta::redirect_file_begin $file
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3
  report_clock_skew -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set leads [report_macro_clocks $reports_dir/${stage}_macro_clocks.rpt]
  lassign [register_arrivals clk] earliest latest
  puts [format "%s: setup wns %.3f ns, tns %.3f ns (slow); hold worst %.3f ns (fast); clk at registers %.3f to %.3f ns; macro clock lead %s ns" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $earliest $latest \
    [join [lmap value $leads {format %.3f $value}] " to "]]
}
