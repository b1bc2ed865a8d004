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
fbc_part_cg,bench_rx_tx_latency_cycles,8
fbc_part_cg,bench_stream_msps,62.5
fbc_part_cg,bench_swap_cycles,12
fbc_part_cg,cell_area_um2,417780
fbc_part_cg,core_area_um2,995412
fbc_part_cg,die_area_um2,1.00971e+06
fbc_part_cg,excepted_endpoints,16
fbc_part_cg,exceptions,15
fbc_part_cg,hold_slack_ns,0.081209
fbc_part_cg,max_delays_ns,4
fbc_part_cg,period_ns,8
fbc_part_cg,power_mw,25.6727
fbc_part_cg,setup_slack_ns,0.648961
fbc_part_cg,synth_cells,24652
fbc_part_cg,timed_endpoints,27040
fbc_part_cg,wire_length_um,1.46868e+06
fbc_part_eco2,bench_rx_tx_latency_cycles,8
fbc_part_eco2,bench_stream_msps,62.5
fbc_part_eco2,bench_swap_cycles,12
fbc_part_eco2,cell_area_um2,434166
fbc_part_eco2,core_area_um2,1.02509e+06
fbc_part_eco2,die_area_um2,1.0396e+06
fbc_part_eco2,excepted_endpoints,16
fbc_part_eco2,exceptions,15
fbc_part_eco2,hold_slack_ns,0.084759
fbc_part_eco2,max_delays_ns,4
fbc_part_eco2,period_ns,8
fbc_part_eco2,power_mw,33.3193
fbc_part_eco2,setup_slack_ns,0.793627
fbc_part_eco2,synth_cells,26714
fbc_part_eco2,timed_endpoints,26684
fbc_part_eco2,wire_length_um,1.54616e+06
fbc_part_eco3,bench_rx_tx_latency_cycles,8
fbc_part_eco3,bench_stream_msps,62.5
fbc_part_eco3,bench_swap_cycles,12
fbc_part_eco3,cell_area_um2,434166
fbc_part_eco3,core_area_um2,1.02509e+06
fbc_part_eco3,die_area_um2,1.0396e+06
fbc_part_eco3,excepted_endpoints,16
fbc_part_eco3,exceptions,15
fbc_part_eco3,hold_slack_ns,0.08489
fbc_part_eco3,max_delays_ns,4
fbc_part_eco3,period_ns,8
fbc_part_eco3,power_mw,33.3345
fbc_part_eco3,setup_slack_ns,0.785013
fbc_part_eco3,synth_cells,26708
fbc_part_eco3,timed_endpoints,26695
fbc_part_eco3,wire_length_um,1.54863e+06
fbc_top,bench_rx_tx_latency_cycles,8
fbc_top,bench_stream_msps,62.5
fbc_top,bench_swap_cycles,12
fbc_top,cell_area_um2,244677
fbc_top,core_area_um2,4.66492e+06
fbc_top,die_area_um2,5.20013e+06
fbc_top,excepted_endpoints,732
fbc_top,exceptions,46
fbc_top,hold_slack_ns,0.123555
fbc_top,max_delays_ns,8
fbc_top,period_ns,8
fbc_top,power_mw,151.892
fbc_top,setup_slack_ns,2.0488
fbc_top,synth_cells,12024
fbc_top,timed_endpoints,22118
fbc_top,wire_length_um,1.09087e+06
fbc_top_cg,bench_rx_tx_latency_cycles,8
fbc_top_cg,bench_stream_msps,62.5
fbc_top_cg,bench_swap_cycles,12
fbc_top_cg,cell_area_um2,246691
fbc_top_cg,core_area_um2,4.53831e+06
fbc_top_cg,die_area_um2,5.0664e+06
fbc_top_cg,excepted_endpoints,872
fbc_top_cg,exceptions,46
fbc_top_cg,hold_slack_ns,0.117159
fbc_top_cg,max_delays_ns,8
fbc_top_cg,period_ns,8
fbc_top_cg,power_mw,116.859
fbc_top_cg,setup_slack_ns,1.19707
fbc_top_cg,synth_cells,11127
fbc_top_cg,timed_endpoints,22628
fbc_top_cg,wire_length_um,1.13202e+06
fbc_top_eco1,bench_rx_tx_latency_cycles,8
fbc_top_eco1,bench_stream_msps,62.5
fbc_top_eco1,bench_swap_cycles,12
fbc_top_eco1,cell_area_um2,247245
fbc_top_eco1,core_area_um2,4.66492e+06
fbc_top_eco1,die_area_um2,5.20013e+06
fbc_top_eco1,excepted_endpoints,732
fbc_top_eco1,exceptions,46
fbc_top_eco1,hold_slack_ns,0.123556
fbc_top_eco1,max_delays_ns,8
fbc_top_eco1,period_ns,8
fbc_top_eco1,power_mw,152.045
fbc_top_eco1,setup_slack_ns,0.905576
fbc_top_eco1,synth_cells,12092
fbc_top_eco1,timed_endpoints,22206
fbc_top_eco1,wire_length_um,1.11142e+06
fbc_top_eco2,bench_rx_tx_latency_cycles,8
fbc_top_eco2,bench_stream_msps,62.5
fbc_top_eco2,bench_swap_cycles,12
fbc_top_eco2,cell_area_um2,251668
fbc_top_eco2,core_area_um2,4.66492e+06
fbc_top_eco2,die_area_um2,5.20013e+06
fbc_top_eco2,excepted_endpoints,732
fbc_top_eco2,exceptions,46
fbc_top_eco2,hold_slack_ns,0.123556
fbc_top_eco2,max_delays_ns,8
fbc_top_eco2,period_ns,8
fbc_top_eco2,power_mw,152.125
fbc_top_eco2,setup_slack_ns,0.905576
fbc_top_eco2,synth_cells,12092
fbc_top_eco2,timed_endpoints,22206
fbc_top_eco2,wire_length_um,1.11501e+06
fbc_top_eco3,bench_rx_tx_latency_cycles,8
fbc_top_eco3,bench_stream_msps,62.5
fbc_top_eco3,bench_swap_cycles,12
fbc_top_eco3,cell_area_um2,251668
fbc_top_eco3,core_area_um2,4.66492e+06
fbc_top_eco3,die_area_um2,5.20013e+06
fbc_top_eco3,excepted_endpoints,732
fbc_top_eco3,exceptions,46
fbc_top_eco3,hold_slack_ns,0.123556
fbc_top_eco3,max_delays_ns,8
fbc_top_eco3,period_ns,8
fbc_top_eco3,power_mw,152.187
fbc_top_eco3,setup_slack_ns,0.502417
fbc_top_eco3,synth_cells,12038
fbc_top_eco3,timed_endpoints,22206
fbc_top_eco3,wire_length_um,1.11595e+06
