name,figure,value
labasa_qx,bench_big640_cycles,345515
labasa_qx,bench_big640_input_cycles,307989
labasa_qx,bench_frame_cycles,55131
labasa_qx,bench_input_cycles,22697
labasa_qx,cell_area_um2,1.14335e+06
labasa_qx,core_area_um2,5.24471e+06
labasa_qx,die_area_um2,5.42555e+06
labasa_qx,excepted_endpoints,28
labasa_qx,exceptions,8
labasa_qx,hold_slack_ns,0.031424
labasa_qx,max_delays_ns,4
labasa_qx,period_ns,8.333
labasa_qx,power_mw,73.3544
labasa_qx,setup_slack_ns,0.192425
labasa_qx,synth_cells,44031
labasa_qx,timed_endpoints,53706
labasa_qx,wire_length_um,4.23802e+06
labasa_qx_eco,bench_big640_cycles,345515
labasa_qx_eco,bench_big640_input_cycles,307989
labasa_qx_eco,bench_frame_cycles,55131
labasa_qx_eco,bench_input_cycles,22697
labasa_qx_eco,cell_area_um2,1.14856e+06
labasa_qx_eco,core_area_um2,5.24471e+06
labasa_qx_eco,die_area_um2,5.42555e+06
labasa_qx_eco,excepted_endpoints,28
labasa_qx_eco,exceptions,8
labasa_qx_eco,hold_slack_ns,0.030395
labasa_qx_eco,max_delays_ns,4
labasa_qx_eco,period_ns,8.333
labasa_qx_eco,power_mw,73.3745
labasa_qx_eco,setup_slack_ns,0.207588
labasa_qx_eco,synth_cells,44031
labasa_qx_eco,timed_endpoints,53706
labasa_qx_eco,wire_length_um,4.24031e+06
labasa_qx_mfix,bench_big640_cycles,345508
labasa_qx_mfix,bench_big640_input_cycles,307989
labasa_qx_mfix,bench_frame_cycles,55152
labasa_qx_mfix,bench_input_cycles,22697
labasa_qx_mfix,cell_area_um2,1.14335e+06
labasa_qx_mfix,core_area_um2,5.24471e+06
labasa_qx_mfix,die_area_um2,5.42555e+06
labasa_qx_mfix,excepted_endpoints,28
labasa_qx_mfix,exceptions,8
labasa_qx_mfix,hold_slack_ns,0.031426
labasa_qx_mfix,max_delays_ns,4
labasa_qx_mfix,period_ns,8.333
labasa_qx_mfix,power_mw,73.3165
labasa_qx_mfix,setup_slack_ns,0.192393
labasa_qx_mfix,synth_cells,43842
labasa_qx_mfix,timed_endpoints,53706
labasa_qx_mfix,wire_length_um,4.23832e+06
