name,figure,value
betio_lane,bench_cycles_per_codeword,176
betio_lane,cell_area_um2,3776.67
betio_lane,core_area_um2,8654.69
betio_lane,die_area_um2,9069.93
betio_lane,excepted_endpoints,0
betio_lane,exceptions,4
betio_lane,hold_slack_ns,0.0098
betio_lane,period_ns,0.9412
betio_lane,power_mw,31.2212
betio_lane,setup_slack_ns,0.100702
betio_lane,synth_cells,21461
betio_lane,timed_endpoints,19918
betio_lane,wire_length_um,113255
