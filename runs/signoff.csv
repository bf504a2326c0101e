name,figure,value
mud_top,bench_cycles_per_set,2353
mud_top,bench_engine_cycles_per_set,2353
mud_top,bench_latency_cycles,12804
mud_top,bench_queue_factor_lead_cycles,1640
mud_top,bench_queue_latency_cycles,13325
mud_top,bench_queue_sample_hold_cycles,49
mud_top,bench_queue_solve_wait_cycles,2753
mud_top,bench_queue_solve_waits,2
mud_top,bench_sample_hold_cycles,49
mud_top,bench_solve_wait_cycles,0
mud_top,bench_solve_waits,0
mud_top,cell_area_um2,1.56435e+06
mud_top,core_area_um2,4.53535e+06
mud_top,die_area_um2,4.56345e+06
mud_top,excepted_endpoints,9606
mud_top,exceptions,20
mud_top,hold_slack_ns,0.090539
mud_top,max_delays_ns,90
mud_top,period_ns,8.68
mud_top,power_mw,53.9134
mud_top,setup_slack_ns,0.483653
mud_top,synth_cells,87941
mud_top,timed_endpoints,54789
mud_top,wire_length_um,6.82474e+06
