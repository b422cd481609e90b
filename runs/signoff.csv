name,figure,value
arnica_doa,bench_cycles_per_snapshot,24
arnica_doa,bench_latency_cycles,90
arnica_doa,cell_area_um2,1.43257e+06
arnica_doa,core_area_um2,4.53059e+06
arnica_doa,die_area_um2,4.70611e+06
arnica_doa,excepted_endpoints,2642
arnica_doa,exceptions,20
arnica_doa,hold_slack_ns,0.012567
arnica_doa,max_delays_ns,48.333
arnica_doa,period_ns,8.333
arnica_doa,power_mw,92.6495
arnica_doa,setup_slack_ns,0.162448
arnica_doa,synth_cells,90686
arnica_doa,timed_endpoints,32929
arnica_doa,wire_length_um,5.5096e+06
