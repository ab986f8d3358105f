name,figure,value
fhc_port,bench_latency_cycles,56.8
fhc_port,bench_load_end_ns,24430
fhc_port,bench_load_start_ns,19923
fhc_port,bench_re_cycles,10.01
fhc_port,cell_area_um2,5345.42
fhc_port,core_area_um2,9325.37
fhc_port,die_area_um2,9751.1
fhc_port,excepted_endpoints,318
fhc_port,exceptions,12
fhc_port,hold_slack_ns,0.006841
fhc_port,max_delays_ns,1
fhc_port,period_ns,1
fhc_port,power_mw,11.5026
fhc_port,setup_slack_ns,0.026444
fhc_port,synth_cells,36940
fhc_port,timed_endpoints,20766
fhc_port,wire_length_um,165942
fhc_top,bench_idle_end_ns,13929
fhc_top,bench_idle_start_ns,9925
fhc_top,bench_latency_cycles,56.8
fhc_top,bench_load_end_ns,24430
fhc_top,bench_load_start_ns,19923
fhc_top,bench_re_cycles,10.01
fhc_top,bench_sweep_cycles,45390
fhc_top,cell_area_um2,15500.4
fhc_top,core_area_um2,205445
fhc_top,die_area_um2,209952
fhc_top,excepted_endpoints,80
fhc_top,exceptions,9
fhc_top,hold_slack_ns,0.006308
fhc_top,max_delays_ns,1
fhc_top,period_ns,1
fhc_top,power_mw,248.824
fhc_top,setup_slack_ns,0.015156
fhc_top,synth_cells,97358
fhc_top,timed_endpoints,65220
fhc_top,wire_length_um,1.0568e+06
