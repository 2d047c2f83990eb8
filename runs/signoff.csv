name,figure,value
fec_slice,bench_rx_cycles_per_beat,1.998
fec_slice,cell_area_um2,14988.6
fec_slice,core_area_um2,48537.4
fec_slice,die_area_um2,49502.1
fec_slice,excepted_endpoints,0
fec_slice,exceptions,2
fec_slice,hold_slack_ns,0.003035
fec_slice,period_ns,0.741
fec_slice,power_mw,107.635
fec_slice,setup_slack_ns,0.009539
fec_slice,synth_cells,62757
fec_slice,timed_endpoints,119657
fec_slice,wire_length_um,909403
fec_top,bench_rx_cycles_per_beat,1.998
fec_top,cell_area_um2,5483.09
fec_top,core_area_um2,237330
fec_top,die_area_um2,240151
fec_top,excepted_endpoints,1620
fec_top,exceptions,19
fec_top,hold_slack_ns,0.008675
fec_top,max_delays_ns,10.741
fec_top,period_ns,0.741
fec_top,power_mw,447.544
fec_top,setup_slack_ns,0.020843
fec_top,synth_cells,25577
fec_top,timed_endpoints,40256
fec_top,wire_length_um,402089
fec_top_eco,bench_rx_cycles_per_beat,1.998
fec_top_eco,cell_area_um2,5353.98
fec_top_eco,core_area_um2,237330
fec_top_eco,die_area_um2,240151
fec_top_eco,excepted_endpoints,1632
fec_top_eco,exceptions,19
fec_top_eco,hold_slack_ns,0.009546
fec_top_eco,max_delays_ns,10.741
fec_top_eco,period_ns,0.741
fec_top_eco,power_mw,449.534
fec_top_eco,setup_slack_ns,0.023055
fec_top_eco,synth_cells,24972
fec_top_eco,timed_endpoints,39922
fec_top_eco,wire_length_um,375694
