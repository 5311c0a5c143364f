name,figure,value
vcat_rx,bench_cycles,336515
vcat_rx,bench_payload_bytes_per_kcycle,1269
vcat_rx,bench_steady_end_ns,4.01655e+06
vcat_rx,bench_steady_start_ns,3.65655e+06
vcat_rx,cell_area_um2,930589
vcat_rx,core_area_um2,4.14523e+06
vcat_rx,die_area_um2,4.22438e+06
vcat_rx,excepted_endpoints,19588
vcat_rx,exceptions,13
vcat_rx,hold_slack_ns,-0.455801
vcat_rx,max_delays_ns,12
vcat_rx,period_ns,12
vcat_rx,power_mw,119.366
vcat_rx,setup_slack_ns,-4.38683
vcat_rx,synth_cells,59219
vcat_rx,timed_endpoints,98088
vcat_rx,wire_length_um,5.37134e+06
vcat_rx_eco,bench_cycles,336515
vcat_rx_eco,bench_payload_bytes_per_kcycle,1269
vcat_rx_eco,bench_steady_end_ns,4.01655e+06
vcat_rx_eco,bench_steady_start_ns,3.65655e+06
vcat_rx_eco,cell_area_um2,935679
vcat_rx_eco,core_area_um2,4.14523e+06
vcat_rx_eco,die_area_um2,4.22438e+06
vcat_rx_eco,excepted_endpoints,19588
vcat_rx_eco,exceptions,13
vcat_rx_eco,hold_slack_ns,-0.45719
vcat_rx_eco,max_delays_ns,12
vcat_rx_eco,period_ns,12
vcat_rx_eco,power_mw,119.381
vcat_rx_eco,setup_slack_ns,-4.38999
vcat_rx_eco,synth_cells,59219
vcat_rx_eco,timed_endpoints,98088
vcat_rx_eco,wire_length_um,5.38904e+06
