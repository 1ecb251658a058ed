name,figure,value
rxbf_part,bench_pixels_per_cycle,1
rxbf_part,bench_rx_latency_cycles,17
rxbf_part,bench_tx_latency_cycles,6
rxbf_part,cell_area_um2,284839
rxbf_part,core_area_um2,961979
rxbf_part,die_area_um2,980000
rxbf_part,excepted_endpoints,0
rxbf_part,exceptions,2
rxbf_part,hold_slack_ns,0.090361
rxbf_part,period_ns,7.14
rxbf_part,power_mw,36.1866
rxbf_part,setup_slack_ns,0.067698
rxbf_part,synth_cells,16416
rxbf_part,timed_endpoints,6634
rxbf_part,wire_length_um,900141
