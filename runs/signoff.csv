name,figure,value
fbc_part,bench_rx_tx_latency_cycles,8
fbc_part,bench_stream_msps,62.5
fbc_part,bench_swap_cycles,12
fbc_part,cell_area_um2,426088
fbc_part,core_area_um2,1.02509e+06
fbc_part,die_area_um2,1.0396e+06
fbc_part,excepted_endpoints,16
fbc_part,exceptions,15
fbc_part,hold_slack_ns,0.084669
fbc_part,max_delays_ns,4
fbc_part,period_ns,8
fbc_part,power_mw,33.3027
fbc_part,setup_slack_ns,0.795993
fbc_part,synth_cells,26714
fbc_part,timed_endpoints,26684
fbc_part,wire_length_um,1.53914e+06
