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
bpu_1_5,bench_cycles,6133
bpu_1_5,bench_lookup_rate_pct,100
bpu_1_5,bench_power_window_end_ns,1593.48
bpu_1_5,bench_power_window_start_ns,182.28
bpu_1_5,cell_area_um2,8609.05
bpu_1_5,core_area_um2,23370.1
bpu_1_5,die_area_um2,24748.1
bpu_1_5,excepted_endpoints,16
bpu_1_5,exceptions,8
bpu_1_5,hold_slack_ns,0.009255
bpu_1_5,max_delays_ns,1.347
bpu_1_5,period_ns,1.176
bpu_1_5,power_mw,71.7689
bpu_1_5,setup_slack_ns,0.086641
bpu_1_5,synth_cells,44747
bpu_1_5,timed_endpoints,60475
bpu_1_5,wire_length_um,554841
bpu_1_6_1,bench_cycles,6133
bpu_1_6_1,bench_lookup_rate_pct,100
bpu_1_6_1,bench_power_window_end_ns,1593.48
bpu_1_6_1,bench_power_window_start_ns,182.28
bpu_1_6_1,cell_area_um2,8695.72
bpu_1_6_1,core_area_um2,19320.2
bpu_1_6_1,die_area_um2,20575.3
bpu_1_6_1,excepted_endpoints,16
bpu_1_6_1,exceptions,8
bpu_1_6_1,hold_slack_ns,0.012844
bpu_1_6_1,max_delays_ns,1.347
bpu_1_6_1,period_ns,1.176
bpu_1_6_1,power_mw,71.8731
bpu_1_6_1,setup_slack_ns,0.011469
bpu_1_6_1,synth_cells,44888
bpu_1_6_1,timed_endpoints,60475
bpu_1_6_1,wire_length_um,553878
bpu_950,bench_cycles,6133
bpu_950,bench_lookup_rate_pct,100
bpu_950,bench_power_window_end_ns,1425.46
bpu_950,bench_power_window_start_ns,163.06
bpu_950,cell_area_um2,8607.11
bpu_950,core_area_um2,23370.1
bpu_950,die_area_um2,24748.1
bpu_950,excepted_endpoints,16
bpu_950,exceptions,8
bpu_950,hold_slack_ns,0.011916
bpu_950,max_delays_ns,1.223
bpu_950,period_ns,1.052
bpu_950,power_mw,138.941
bpu_950,setup_slack_ns,0.043629
bpu_950,synth_cells,45220
bpu_950,timed_endpoints,60373
bpu_950,wire_length_um,567555
bpu_compact,bench_cycles,6133
bpu_compact,bench_lookup_rate_pct,100
bpu_compact,bench_power_window_end_ns,1593.48
bpu_compact,bench_power_window_start_ns,182.28
bpu_compact,cell_area_um2,8610.06
bpu_compact,core_area_um2,19320.2
bpu_compact,die_area_um2,20575.3
bpu_compact,excepted_endpoints,16
bpu_compact,exceptions,8
bpu_compact,hold_slack_ns,0.014351
bpu_compact,max_delays_ns,1.347
bpu_compact,period_ns,1.176
bpu_compact,power_mw,71.8811
bpu_compact,setup_slack_ns,0.027126
bpu_compact,synth_cells,44747
bpu_compact,timed_endpoints,60475
bpu_compact,wire_length_um,518612
bpu_eco,bench_cycles,6133
bpu_eco,bench_lookup_rate_pct,100
bpu_eco,bench_power_window_end_ns,1593.48
bpu_eco,bench_power_window_start_ns,182.28
bpu_eco,cell_area_um2,8581.06
bpu_eco,core_area_um2,23370.1
bpu_eco,die_area_um2,24748.1
bpu_eco,excepted_endpoints,16
bpu_eco,exceptions,8
bpu_eco,hold_slack_ns,0.013711
bpu_eco,max_delays_ns,1.347
bpu_eco,period_ns,1.176
bpu_eco,power_mw,124.53
bpu_eco,setup_slack_ns,0.023173
bpu_eco,synth_cells,44650
bpu_eco,timed_endpoints,60368
bpu_eco,wire_length_um,562902
bpu_low_power,bench_cycles,6133
bpu_low_power,bench_lookup_rate_pct,100
bpu_low_power,bench_power_window_end_ns,1593.48
bpu_low_power,bench_power_window_start_ns,182.28
bpu_low_power,cell_area_um2,8609.05
bpu_low_power,core_area_um2,23370.1
bpu_low_power,die_area_um2,24748.1
bpu_low_power,excepted_endpoints,16
bpu_low_power,exceptions,8
bpu_low_power,hold_slack_ns,0.009255
bpu_low_power,max_delays_ns,1.347
bpu_low_power,period_ns,1.176
bpu_low_power,power_mw,71.7689
bpu_low_power,setup_slack_ns,0.086641
bpu_low_power,synth_cells,44747
bpu_low_power,timed_endpoints,60475
bpu_low_power,wire_length_um,554841
bpu_metal,bench_cycles,6133
bpu_metal,bench_lookup_rate_pct,100
bpu_metal,bench_power_window_end_ns,1593.48
bpu_metal,bench_power_window_start_ns,182.28
bpu_metal,cell_area_um2,8633.07
bpu_metal,core_area_um2,23370.1
bpu_metal,die_area_um2,24748.1
bpu_metal,excepted_endpoints,16
bpu_metal,exceptions,8
bpu_metal,hold_slack_ns,0.013706
bpu_metal,max_delays_ns,1.347
bpu_metal,period_ns,1.176
bpu_metal,power_mw,124.537
bpu_metal,setup_slack_ns,0.039679
bpu_metal,synth_cells,44773
bpu_metal,timed_endpoints,60373
bpu_metal,wire_length_um,564607
bpu_spares,bench_cycles,6133
bpu_spares,bench_lookup_rate_pct,100
bpu_spares,bench_power_window_end_ns,1593.48
bpu_spares,bench_power_window_start_ns,182.28
bpu_spares,cell_area_um2,8633.07
bpu_spares,core_area_um2,23370.1
bpu_spares,die_area_um2,24748.1
bpu_spares,excepted_endpoints,16
bpu_spares,exceptions,8
bpu_spares,hold_slack_ns,0.013706
bpu_spares,max_delays_ns,1.347
bpu_spares,period_ns,1.176
bpu_spares,power_mw,124.53
bpu_spares,setup_slack_ns,0.02321
bpu_spares,synth_cells,44650
bpu_spares,timed_endpoints,60368
bpu_spares,wire_length_um,563147
