name,figure,value
tarvos_itp,bench_cycles,11369
tarvos_itp,bench_predictions_per_kcycle,1000
tarvos_itp,bench_updates_per_kcycle,1000
tarvos_itp,cell_area_um2,4538.61
tarvos_itp,core_area_um2,19112.2
tarvos_itp,die_area_um2,19726.4
tarvos_itp,excepted_endpoints,6168
tarvos_itp,exceptions,16
tarvos_itp,hold_slack_ns,-0.061405
tarvos_itp,max_delays_ns,1.764
tarvos_itp,period_ns,1.176
tarvos_itp,power_mw,148.581
tarvos_itp,setup_slack_ns,-2.06024
tarvos_itp,synth_cells,27753
tarvos_itp,timed_endpoints,24056
tarvos_itp,wire_length_um,316960
