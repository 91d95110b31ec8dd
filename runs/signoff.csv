name,figure,value
aisrx,bench_frame_cycles,2048
aisrx,bench_ingress_latency_max_cycles,5
aisrx,bench_ingress_latency_min_cycles,5
aisrx,cell_area_um2,1.28844e+06
aisrx,core_area_um2,6.62529e+06
aisrx,die_area_um2,6.68292e+06
aisrx,excepted_endpoints,824
aisrx,exceptions,15
aisrx,hold_slack_ns,0.039446
aisrx,ingress_latency_spread_cycles,0
aisrx,max_delays_ns,5
aisrx,period_ns,9.76562
aisrx,power_mw,213.212
aisrx,setup_slack_ns,0.101236
aisrx,synth_cells,93176
aisrx,timed_endpoints,87212
aisrx,wire_length_um,6.64407e+06
