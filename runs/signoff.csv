name,figure,value
ksf_tile,bench_cycles,10819
ksf_tile,bench_tile_cycles_per_road,40
ksf_tile,cell_area_um2,923045
ksf_tile,core_area_um2,1.35949e+06
ksf_tile,die_area_um2,1.37985e+06
ksf_tile,excepted_endpoints,8
ksf_tile,exceptions,7
ksf_tile,hold_slack_ns,0.041022
ksf_tile,max_delays_ns,7.5
ksf_tile,period_ns,7.5
ksf_tile,power_mw,58.0682
ksf_tile,setup_slack_ns,0.022516
ksf_tile,synth_cells,49261
ksf_tile,timed_endpoints,30217
ksf_tile,wire_length_um,3.29933e+06
ksf_top,bench_cycles,17898
ksf_top,bench_cycles_per_seed,9.993
ksf_top,bench_cycles_per_seed_end_to_end,10.153
ksf_top,bench_cycles_per_seed_single,9.929
ksf_top,bench_cycles_per_seed_single_end_to_end,10.667
ksf_top,bench_cycles_per_seed_tiles_1,40.017
ksf_top,bench_cycles_per_seed_tiles_1_end_to_end,40.099
ksf_top,bench_cycles_per_seed_tiles_2,20.032
ksf_top,bench_cycles_per_seed_tiles_2_end_to_end,20.144
ksf_top,bench_cycles_per_seed_tiles_3,13.347
ksf_top,bench_cycles_per_seed_tiles_3_end_to_end,13.491
ksf_top,bench_cycles_per_seed_tiles_4,10.007
ksf_top,bench_cycles_per_seed_tiles_4_end_to_end,10.153
ksf_top,cell_area_um2,1.52074e+06
ksf_top,core_area_um2,9.21623e+06
ksf_top,die_area_um2,9.32436e+06
ksf_top,excepted_endpoints,342
ksf_top,exceptions,20
ksf_top,hold_slack_ns,0.032217
ksf_top,max_delays_ns,47.5
ksf_top,multicycles,9
ksf_top,period_ns,7.5
ksf_top,power_mw,284.704
ksf_top,setup_slack_ns,0.042827
ksf_top,synth_cells,54517
ksf_top,timed_endpoints,63046
ksf_top,wire_length_um,6.52581e+06
ksf_top_eco,bench_cycles,17898
ksf_top_eco,bench_cycles_per_seed,9.993
ksf_top_eco,bench_cycles_per_seed_end_to_end,10.153
ksf_top_eco,bench_cycles_per_seed_single,9.929
ksf_top_eco,bench_cycles_per_seed_single_end_to_end,10.667
ksf_top_eco,bench_cycles_per_seed_tiles_1,40.017
ksf_top_eco,bench_cycles_per_seed_tiles_1_end_to_end,40.099
ksf_top_eco,bench_cycles_per_seed_tiles_2,20.032
ksf_top_eco,bench_cycles_per_seed_tiles_2_end_to_end,20.144
ksf_top_eco,bench_cycles_per_seed_tiles_3,13.347
ksf_top_eco,bench_cycles_per_seed_tiles_3_end_to_end,13.491
ksf_top_eco,bench_cycles_per_seed_tiles_4,10.007
ksf_top_eco,bench_cycles_per_seed_tiles_4_end_to_end,10.153
ksf_top_eco,cell_area_um2,1.51498e+06
ksf_top_eco,core_area_um2,9.21623e+06
ksf_top_eco,die_area_um2,9.32436e+06
ksf_top_eco,excepted_endpoints,334
ksf_top_eco,exceptions,20
ksf_top_eco,hold_slack_ns,0.010366
ksf_top_eco,max_delays_ns,47.5
ksf_top_eco,multicycles,9
ksf_top_eco,period_ns,7.5
ksf_top_eco,power_mw,284.89
ksf_top_eco,setup_slack_ns,0.163039
ksf_top_eco,synth_cells,54262
ksf_top_eco,timed_endpoints,63071
ksf_top_eco,wire_length_um,6.48973e+06
