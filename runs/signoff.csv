name,figure,value
tarvos_itp,bench_cycles,11395
tarvos_itp,bench_predictions_per_kcycle,1000
tarvos_itp,bench_updates_per_kcycle,1000
tarvos_itp,cell_area_um2,4340.1
tarvos_itp,core_area_um2,18387.7
tarvos_itp,die_area_um2,18990.3
tarvos_itp,excepted_endpoints,6600
tarvos_itp,exceptions,16
tarvos_itp,hold_slack_ns,0.003477
tarvos_itp,max_delays_ns,1.764
tarvos_itp,period_ns,1.176
tarvos_itp,power_mw,147.835
tarvos_itp,setup_slack_ns,0.014948
tarvos_itp,synth_cells,27790
tarvos_itp,timed_endpoints,24916
tarvos_itp,wire_length_um,297545
