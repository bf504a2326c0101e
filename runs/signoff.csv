name,figure,value
mud_top,bench_cycles_per_set,3532
mud_top,bench_latency_cycles,13238
mud_top,cell_area_um2,1.43981e+06
mud_top,core_area_um2,4.30161e+06
mud_top,die_area_um2,4.32898e+06
mud_top,excepted_endpoints,8638
mud_top,exceptions,20
mud_top,hold_slack_ns,0.098275
mud_top,max_delays_ns,90
mud_top,period_ns,8.68
mud_top,power_mw,52.557
mud_top,setup_slack_ns,0.337564
mud_top,synth_cells,79653
mud_top,timed_endpoints,50042
mud_top,wire_length_um,6.25224e+06
