name,figure,value
uacr,bench_cycles_per_output,264
uacr,bench_latency_cycles,524
uacr,cell_area_um2,1.61588e+06
uacr,core_area_um2,5.6014e+06
uacr,die_area_um2,5.77918e+06
uacr,excepted_endpoints,312
uacr,exceptions,17
uacr,hold_slack_ns,0.060028
uacr,max_delays_ns,7.891
uacr,period_ns,7.891
uacr,power_mw,109.355
uacr,setup_slack_ns,0.206951
uacr,synth_cells,84614
uacr,timed_endpoints,64568
uacr,wire_length_um,6.11083e+06
