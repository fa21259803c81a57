name,figure,value
phoebe_ddq,bench_busy_end_ns,51516.4
phoebe_ddq,bench_busy_start_ns,13480.7
phoebe_ddq,bench_cycles,7382
phoebe_ddq,bench_idle_end_ns,89412.4
phoebe_ddq,bench_idle_start_ns,69412.4
phoebe_ddq,bench_line_rate_pct,100
phoebe_ddq,bench_ring_latency_bound_ns,444.8
phoebe_ddq,bench_ring_latency_ns,404.3
phoebe_ddq,cell_area_um2,735585
phoebe_ddq,core_area_um2,6.06957e+06
phoebe_ddq,die_area_um2,6.2399e+06
phoebe_ddq,excepted_endpoints,16538
phoebe_ddq,exceptions,32
phoebe_ddq,hold_slack_ns,-3.28801
phoebe_ddq,max_delays_ns,55.2
phoebe_ddq,period_ns,12.8
phoebe_ddq,power_mw,90.466
phoebe_ddq,setup_slack_ns,-0.924285
phoebe_ddq,synth_cells,66633
phoebe_ddq,timed_endpoints,59249
phoebe_ddq,wire_length_um,3.98111e+06
