name,figure,value
arnica_doa,bench_cycles_per_snapshot,24
arnica_doa,bench_latency_cycles,90
arnica_doa,cell_area_um2,1.48088e+06
arnica_doa,core_area_um2,4.53059e+06
arnica_doa,die_area_um2,4.70611e+06
arnica_doa,excepted_endpoints,17914
arnica_doa,exceptions,19
arnica_doa,hold_slack_ns,0.04211
arnica_doa,max_delays_ns,48.333
arnica_doa,period_ns,8.333
arnica_doa,power_mw,97.6683
arnica_doa,setup_slack_ns,0.321544
arnica_doa,synth_cells,91830
arnica_doa,timed_endpoints,41050
arnica_doa,wire_length_um,5.57791e+06
arnica_doa_eco,bench_cycles_per_snapshot,24
arnica_doa_eco,bench_latency_cycles,90
arnica_doa_eco,cell_area_um2,1.48278e+06
arnica_doa_eco,core_area_um2,4.53059e+06
arnica_doa_eco,die_area_um2,4.70611e+06
arnica_doa_eco,excepted_endpoints,17914
arnica_doa_eco,exceptions,19
arnica_doa_eco,hold_slack_ns,0.042245
arnica_doa_eco,max_delays_ns,48.333
arnica_doa_eco,period_ns,8.333
arnica_doa_eco,power_mw,97.6921
arnica_doa_eco,setup_slack_ns,0.321544
arnica_doa_eco,synth_cells,91830
arnica_doa_eco,timed_endpoints,41050
arnica_doa_eco,wire_length_um,5.62485e+06
arnica_doa_s16,bench_cycles_per_snapshot,16
arnica_doa_s16,bench_latency_cycles,90
arnica_doa_s16,cell_area_um2,2.0476e+06
arnica_doa_s16,core_area_um2,5.74565e+06
arnica_doa_s16,die_area_um2,5.9431e+06
arnica_doa_s16,excepted_endpoints,27958
arnica_doa_s16,exceptions,19
arnica_doa_s16,hold_slack_ns,0.086952
arnica_doa_s16,max_delays_ns,48.333
arnica_doa_s16,period_ns,8.333
arnica_doa_s16,power_mw,115.421
arnica_doa_s16,setup_slack_ns,0.131136
arnica_doa_s16,synth_cells,123507
arnica_doa_s16,timed_endpoints,62057
arnica_doa_s16,wire_length_um,8.72318e+06
arnica_doa_s16_eco,bench_cycles_per_snapshot,16
arnica_doa_s16_eco,bench_latency_cycles,90
arnica_doa_s16_eco,cell_area_um2,2.05043e+06
arnica_doa_s16_eco,core_area_um2,5.74565e+06
arnica_doa_s16_eco,die_area_um2,5.9431e+06
arnica_doa_s16_eco,excepted_endpoints,27958
arnica_doa_s16_eco,exceptions,19
arnica_doa_s16_eco,hold_slack_ns,0.086952
arnica_doa_s16_eco,max_delays_ns,48.333
arnica_doa_s16_eco,period_ns,8.333
arnica_doa_s16_eco,power_mw,115.468
arnica_doa_s16_eco,setup_slack_ns,0.131136
arnica_doa_s16_eco,synth_cells,123507
arnica_doa_s16_eco,timed_endpoints,62057
arnica_doa_s16_eco,wire_length_um,8.77869e+06
