name,figure,value
vcat_rx,bench_cycles,336515
vcat_rx,bench_payload_bytes_per_kcycle,1269
vcat_rx,bench_steady_end_ns,4.01654e+06
vcat_rx,bench_steady_start_ns,3.65654e+06
vcat_rx,cell_area_um2,1.00101e+06
vcat_rx,core_area_um2,4.14523e+06
vcat_rx,die_area_um2,4.22438e+06
vcat_rx,excepted_endpoints,18968
vcat_rx,exceptions,13
vcat_rx,hold_slack_ns,-0.180074
vcat_rx,max_delays_ns,12
vcat_rx,period_ns,12
vcat_rx,power_mw,143.989
vcat_rx,setup_slack_ns,-3.32315
vcat_rx,synth_cells,64049
vcat_rx,timed_endpoints,92534
vcat_rx,wire_length_um,5.93615e+06
