name,figure,value
betio_cap,bench_lookup_cycles,2
betio_cap,bench_records,2605
betio_cap,bench_records_lost,0
betio_cap,cell_area_um2,5728.77
betio_cap,core_area_um2,100344
betio_cap,die_area_um2,101899
betio_cap,excepted_endpoints,8
betio_cap,exceptions,7
betio_cap,hold_slack_ns,0.005555
betio_cap,max_delays_ns,0.9412
betio_cap,period_ns,0.9412
betio_cap,power_mw,186.498
betio_cap,setup_slack_ns,0.079963
betio_cap,synth_cells,25935
betio_cap,timed_endpoints,43863
betio_cap,wire_length_um,634405
betio_cap_eco,bench_lookup_cycles,2
betio_cap_eco,bench_records,2605
betio_cap_eco,bench_records_lost,0
betio_cap_eco,cell_area_um2,5730.19
betio_cap_eco,core_area_um2,100344
betio_cap_eco,die_area_um2,101899
betio_cap_eco,excepted_endpoints,8
betio_cap_eco,exceptions,7
betio_cap_eco,hold_slack_ns,0.005843
betio_cap_eco,max_delays_ns,0.9412
betio_cap_eco,period_ns,0.9412
betio_cap_eco,power_mw,186.605
betio_cap_eco,setup_slack_ns,0.069276
betio_cap_eco,synth_cells,25935
betio_cap_eco,timed_endpoints,43863
betio_cap_eco,wire_length_um,634429
betio_cap_r11,bench_lookup_cycles,2
betio_cap_r11,bench_records,2613
betio_cap_r11,bench_records_lost,0
betio_cap_r11,cell_area_um2,5730.19
betio_cap_r11,core_area_um2,100344
betio_cap_r11,die_area_um2,101899
betio_cap_r11,excepted_endpoints,8
betio_cap_r11,exceptions,7
betio_cap_r11,hold_slack_ns,0.005843
betio_cap_r11,max_delays_ns,0.9412
betio_cap_r11,period_ns,0.9412
betio_cap_r11,power_mw,186.61
betio_cap_r11,setup_slack_ns,0.069276
betio_cap_r11,synth_cells,25935
betio_cap_r11,timed_endpoints,43863
betio_cap_r11,wire_length_um,634429
betio_cap_r12,bench_lookup_cycles,2
betio_cap_r12,bench_records,2613
betio_cap_r12,bench_records_lost,0
betio_cap_r12,cell_area_um2,5733.69
betio_cap_r12,core_area_um2,100344
betio_cap_r12,die_area_um2,101899
betio_cap_r12,excepted_endpoints,8
betio_cap_r12,exceptions,7
betio_cap_r12,hold_slack_ns,0.005846
betio_cap_r12,max_delays_ns,0.9412
betio_cap_r12,period_ns,0.9412
betio_cap_r12,power_mw,112.7
betio_cap_r12,setup_slack_ns,0.069215
betio_cap_r12,synth_cells,25441
betio_cap_r12,timed_endpoints,43879
betio_cap_r12,wire_length_um,634698
betio_cap_r20,bench_lookup_cycles,2
betio_cap_r20,bench_records,2613
betio_cap_r20,bench_records_lost,0
betio_cap_r20,cell_area_um2,5711.6
betio_cap_r20,core_area_um2,100344
betio_cap_r20,die_area_um2,101899
betio_cap_r20,excepted_endpoints,8
betio_cap_r20,exceptions,7
betio_cap_r20,hold_slack_ns,0.00307
betio_cap_r20,max_delays_ns,0.9412
betio_cap_r20,period_ns,0.9412
betio_cap_r20,power_mw,102.956
betio_cap_r20,setup_slack_ns,0.045263
betio_cap_r20,synth_cells,25447
betio_cap_r20,timed_endpoints,43981
betio_cap_r20,wire_length_um,660323
betio_lane,bench_cycles_per_codeword,176
betio_lane,cell_area_um2,3776.67
betio_lane,core_area_um2,8654.69
betio_lane,die_area_um2,9069.93
betio_lane,excepted_endpoints,0
betio_lane,exceptions,3
betio_lane,hold_slack_ns,0.0098
betio_lane,period_ns,0.9412
betio_lane,power_mw,31.2212
betio_lane,setup_slack_ns,0.100702
betio_lane,synth_cells,21461
betio_lane,timed_endpoints,24727
betio_lane,wire_length_um,113255
betio_lane_eco,bench_cycles_per_codeword,176
betio_lane_eco,cell_area_um2,3776.96
betio_lane_eco,core_area_um2,8654.69
betio_lane_eco,die_area_um2,9069.93
betio_lane_eco,excepted_endpoints,0
betio_lane_eco,exceptions,3
betio_lane_eco,hold_slack_ns,0.009766
betio_lane_eco,period_ns,0.9412
betio_lane_eco,power_mw,31.2761
betio_lane_eco,setup_slack_ns,0.096915
betio_lane_eco,synth_cells,21461
betio_lane_eco,timed_endpoints,24727
betio_lane_eco,wire_length_um,113257
betio_lane_r11,bench_cycles_per_codeword,176
betio_lane_r11,cell_area_um2,3778.71
betio_lane_r11,core_area_um2,8654.69
betio_lane_r11,die_area_um2,9069.93
betio_lane_r11,excepted_endpoints,0
betio_lane_r11,exceptions,3
betio_lane_r11,hold_slack_ns,0.009765
betio_lane_r11,period_ns,0.9412
betio_lane_r11,power_mw,31.2785
betio_lane_r11,setup_slack_ns,0.089653
betio_lane_r11,synth_cells,21488
betio_lane_r11,timed_endpoints,24732
betio_lane_r11,wire_length_um,113471
betio_lane_r12,bench_cycles_per_codeword,176
betio_lane_r12,cell_area_um2,3781.34
betio_lane_r12,core_area_um2,8654.69
betio_lane_r12,die_area_um2,9069.93
betio_lane_r12,excepted_endpoints,0
betio_lane_r12,exceptions,3
betio_lane_r12,hold_slack_ns,0.00977
betio_lane_r12,period_ns,0.9412
betio_lane_r12,power_mw,17.7317
betio_lane_r12,setup_slack_ns,0.08713
betio_lane_r12,synth_cells,21203
betio_lane_r12,timed_endpoints,24744
betio_lane_r12,wire_length_um,113550
betio_lane_r20,bench_cycles_per_codeword,176
betio_lane_r20,cell_area_um2,3788.35
betio_lane_r20,core_area_um2,8654.69
betio_lane_r20,die_area_um2,9069.93
betio_lane_r20,excepted_endpoints,0
betio_lane_r20,exceptions,3
betio_lane_r20,hold_slack_ns,0.005195
betio_lane_r20,period_ns,0.9412
betio_lane_r20,power_mw,16.0375
betio_lane_r20,setup_slack_ns,0.109884
betio_lane_r20,synth_cells,21029
betio_lane_r20,timed_endpoints,25784
betio_lane_r20,wire_length_um,117005
