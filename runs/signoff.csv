name,figure,value
harebell_sbp,bench_channels,32
harebell_sbp,bench_full_load_end_ns,4.41751e+06
harebell_sbp,bench_full_load_start_ns,3.78596e+06
harebell_sbp,bench_sweep_cycles,132
harebell_sbp,cell_area_um2,818153
harebell_sbp,core_area_um2,2.28199e+06
harebell_sbp,die_area_um2,2.34801e+06
harebell_sbp,excepted_endpoints,2756
harebell_sbp,exceptions,44
harebell_sbp,hold_slack_ns,0.051215
harebell_sbp,max_delays_ns,61.7
harebell_sbp,period_ns,8.68
harebell_sbp,power_mw,39.2361
harebell_sbp,setup_slack_ns,0.443991
harebell_sbp,synth_cells,41340
harebell_sbp,timed_endpoints,47356
harebell_sbp,wire_length_um,2.91621e+06
