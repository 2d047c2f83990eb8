name,figure,value
fec_slice,bench_rx_cycles_per_beat,1.998
fec_slice,cell_area_um2,14967.5
fec_slice,core_area_um2,48537.4
fec_slice,die_area_um2,49502.1
fec_slice,excepted_endpoints,0
fec_slice,exceptions,2
fec_slice,hold_slack_ns,0.00027
fec_slice,period_ns,0.741
fec_slice,power_mw,123.25
fec_slice,setup_slack_ns,0.011238
fec_slice,synth_cells,58895
fec_slice,timed_endpoints,115541
fec_slice,wire_length_um,789756
