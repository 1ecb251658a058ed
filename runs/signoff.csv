name,figure,value
rxbf_part,bench_pixels_per_cycle,1
rxbf_part,bench_rx_latency_cycles,18
rxbf_part,bench_tx_latency_cycles,6
rxbf_part,cell_area_um2,302515
rxbf_part,core_area_um2,1.01438e+06
rxbf_part,die_area_um2,1.03194e+06
rxbf_part,excepted_endpoints,0
rxbf_part,exceptions,2
rxbf_part,hold_slack_ns,0.076714
rxbf_part,period_ns,6.25
rxbf_part,power_mw,47.1286
rxbf_part,setup_slack_ns,0.064435
rxbf_part,synth_cells,16036
rxbf_part,timed_endpoints,8280
rxbf_part,wire_length_um,922295
rxbf_top,bench_pixels_per_cycle,1
rxbf_top,bench_rx_latency_cycles,18
rxbf_top,bench_tx_latency_cycles,6
rxbf_top,cell_area_um2,339168
rxbf_top,core_area_um2,6.29922e+06
rxbf_top,die_area_um2,6.4654e+06
rxbf_top,excepted_endpoints,3856
rxbf_top,exceptions,15
rxbf_top,hold_slack_ns,0.056252
rxbf_top,max_delays_ns,46.25
rxbf_top,period_ns,6.25
rxbf_top,power_mw,217.981
rxbf_top,setup_slack_ns,0.01021
rxbf_top,synth_cells,8072
rxbf_top,timed_endpoints,18830
rxbf_top,wire_length_um,1.7891e+06
rxbf_top_eco,bench_pixels_per_cycle,1
rxbf_top_eco,bench_rx_latency_cycles,18
rxbf_top_eco,bench_tx_latency_cycles,6
rxbf_top_eco,cell_area_um2,328753
rxbf_top_eco,core_area_um2,6.21568e+06
rxbf_top_eco,die_area_um2,6.3813e+06
rxbf_top_eco,excepted_endpoints,3602
rxbf_top_eco,exceptions,14
rxbf_top_eco,hold_slack_ns,0.056781
rxbf_top_eco,max_delays_ns,7.14
rxbf_top_eco,period_ns,7.14
rxbf_top_eco,power_mw,178.766
rxbf_top_eco,setup_slack_ns,0.086994
rxbf_top_eco,synth_cells,8320
rxbf_top_eco,timed_endpoints,16027
rxbf_top_eco,wire_length_um,1.80367e+06
