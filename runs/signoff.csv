name,figure,value
coniston,bench_rx_gbps,54.42
coniston,bench_rx_to_host_cycles,4
coniston,cell_area_um2,16060
coniston,core_area_um2,46675.2
coniston,die_area_um2,47632.9
coniston,excepted_endpoints,51598
coniston,exceptions,14
coniston,hold_slack_ns,0.006772
coniston,max_delays_ns,11.176
coniston,period_ns,1.176
coniston,power_mw,81.8391
coniston,setup_slack_ns,0.002688
coniston,synth_cells,61833
coniston,timed_endpoints,104200
coniston,wire_length_um,1.13955e+06
