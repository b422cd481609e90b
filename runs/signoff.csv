name,figure,value
arnica_doa,bench_cycles_per_snapshot,24
arnica_doa,bench_latency_cycles,90
arnica_doa,cell_area_um2,1.45837e+06
arnica_doa,core_area_um2,4.53059e+06
arnica_doa,die_area_um2,4.70611e+06
arnica_doa,excepted_endpoints,17918
arnica_doa,exceptions,19
arnica_doa,hold_slack_ns,0.036283
arnica_doa,max_delays_ns,48.333
arnica_doa,period_ns,8.333
arnica_doa,power_mw,93.0499
arnica_doa,setup_slack_ns,0.476726
arnica_doa,synth_cells,91576
arnica_doa,timed_endpoints,41058
arnica_doa,wire_length_um,5.56166e+06
arnica_doa_eco,bench_cycles_per_snapshot,24
arnica_doa_eco,bench_latency_cycles,90
arnica_doa_eco,cell_area_um2,1.46029e+06
arnica_doa_eco,core_area_um2,4.53059e+06
arnica_doa_eco,die_area_um2,4.70611e+06
arnica_doa_eco,excepted_endpoints,17918
arnica_doa_eco,exceptions,19
arnica_doa_eco,hold_slack_ns,0.036283
arnica_doa_eco,max_delays_ns,48.333
arnica_doa_eco,period_ns,8.333
arnica_doa_eco,power_mw,93.0739
arnica_doa_eco,setup_slack_ns,0.476726
arnica_doa_eco,synth_cells,91576
arnica_doa_eco,timed_endpoints,41058
arnica_doa_eco,wire_length_um,5.60856e+06
arnica_doa_s16,bench_cycles_per_snapshot,16
arnica_doa_s16,bench_latency_cycles,90
arnica_doa_s16,cell_area_um2,2.06551e+06
arnica_doa_s16,core_area_um2,5.74565e+06
arnica_doa_s16,die_area_um2,5.9431e+06
arnica_doa_s16,excepted_endpoints,27900
arnica_doa_s16,exceptions,19
arnica_doa_s16,hold_slack_ns,0.062553
arnica_doa_s16,max_delays_ns,48.333
arnica_doa_s16,period_ns,8.333
arnica_doa_s16,power_mw,115.938
arnica_doa_s16,setup_slack_ns,0.278967
arnica_doa_s16,synth_cells,122645
arnica_doa_s16,timed_endpoints,61972
arnica_doa_s16,wire_length_um,8.96422e+06
arnica_doa_s16_eco,bench_cycles_per_snapshot,16
arnica_doa_s16_eco,bench_latency_cycles,90
arnica_doa_s16_eco,cell_area_um2,2.06802e+06
arnica_doa_s16_eco,core_area_um2,5.74565e+06
arnica_doa_s16_eco,die_area_um2,5.9431e+06
arnica_doa_s16_eco,excepted_endpoints,27900
arnica_doa_s16_eco,exceptions,19
arnica_doa_s16_eco,hold_slack_ns,0.062553
arnica_doa_s16_eco,max_delays_ns,48.333
arnica_doa_s16_eco,period_ns,8.333
arnica_doa_s16_eco,power_mw,115.976
arnica_doa_s16_eco,setup_slack_ns,0.278967
arnica_doa_s16_eco,synth_cells,122645
arnica_doa_s16_eco,timed_endpoints,61972
arnica_doa_s16_eco,wire_length_um,9.01958e+06
