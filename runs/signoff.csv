name,figure,value
phoebe_ddq,bench_busy_end_ns,51756.4
phoebe_ddq,bench_busy_start_ns,13720.7
phoebe_ddq,bench_cycles,7401
phoebe_ddq,bench_idle_end_ns,89652.4
phoebe_ddq,bench_idle_start_ns,69652.4
phoebe_ddq,bench_line_rate_pct,100
phoebe_ddq,bench_ring_latency_bound_ns,444.8
phoebe_ddq,bench_ring_latency_ns,398
phoebe_ddq,cell_area_um2,856813
phoebe_ddq,core_area_um2,6.06957e+06
phoebe_ddq,die_area_um2,6.2399e+06
phoebe_ddq,excepted_endpoints,24180
phoebe_ddq,exceptions,34
phoebe_ddq,hold_slack_ns,0.019675
phoebe_ddq,max_delays_ns,95.2
phoebe_ddq,period_ns,12.8
phoebe_ddq,power_mw,121.248
phoebe_ddq,setup_slack_ns,0.114135
phoebe_ddq,synth_cells,70707
phoebe_ddq,timed_endpoints,67206
phoebe_ddq,wire_length_um,5.45888e+06
phoebe_ddq_eco,bench_busy_end_ns,51756.4
phoebe_ddq_eco,bench_busy_start_ns,13720.7
phoebe_ddq_eco,bench_cycles,7401
phoebe_ddq_eco,bench_idle_end_ns,89652.4
phoebe_ddq_eco,bench_idle_start_ns,69652.4
phoebe_ddq_eco,bench_line_rate_pct,100
phoebe_ddq_eco,bench_ring_latency_bound_ns,444.8
phoebe_ddq_eco,bench_ring_latency_ns,398
phoebe_ddq_eco,cell_area_um2,856969
phoebe_ddq_eco,core_area_um2,6.06957e+06
phoebe_ddq_eco,die_area_um2,6.2399e+06
phoebe_ddq_eco,excepted_endpoints,24180
phoebe_ddq_eco,exceptions,34
phoebe_ddq_eco,hold_slack_ns,0.019675
phoebe_ddq_eco,max_delays_ns,95.2
phoebe_ddq_eco,period_ns,12.8
phoebe_ddq_eco,power_mw,121.255
phoebe_ddq_eco,setup_slack_ns,0.114135
phoebe_ddq_eco,synth_cells,70602
phoebe_ddq_eco,timed_endpoints,67206
phoebe_ddq_eco,wire_length_um,5.46111e+06
