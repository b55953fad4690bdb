name,figure,value
bpu,bench_cycles,5408
bpu,bench_lookup_rate_pct,100
bpu,cell_area_um2,8569.06
bpu,core_area_um2,23370.1
bpu,die_area_um2,24748.1
bpu,excepted_endpoints,16
bpu,exceptions,8
bpu,hold_slack_ns,0.013723
bpu,max_delays_ns,1.347
bpu,period_ns,1.176
bpu,power_mw,124.19
bpu,setup_slack_ns,0.024781
bpu,synth_cells,44686
bpu,timed_endpoints,60313
bpu,wire_length_um,561102
