name,figure,value
phoebe_ddq,bench_busy_end_ns,51516.4
phoebe_ddq,bench_busy_start_ns,13480.7
phoebe_ddq,bench_cycles,7381
phoebe_ddq,bench_idle_end_ns,89412.4
phoebe_ddq,bench_idle_start_ns,69412.4
phoebe_ddq,bench_line_rate_pct,100
phoebe_ddq,bench_ring_latency_bound_ns,444.8
phoebe_ddq,bench_ring_latency_ns,404.3
phoebe_ddq,cell_area_um2,853920
phoebe_ddq,core_area_um2,6.06957e+06
phoebe_ddq,die_area_um2,6.2399e+06
phoebe_ddq,excepted_endpoints,23516
phoebe_ddq,exceptions,34
phoebe_ddq,hold_slack_ns,0.004921
phoebe_ddq,max_delays_ns,95.2
phoebe_ddq,period_ns,12.8
phoebe_ddq,power_mw,121.447
phoebe_ddq,setup_slack_ns,0.055705
phoebe_ddq,synth_cells,69524
phoebe_ddq,timed_endpoints,67125
phoebe_ddq,wire_length_um,5.48585e+06
