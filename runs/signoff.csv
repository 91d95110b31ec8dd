name,figure,value
aisrx,bench_frame_cycles,2048
aisrx,bench_ingress_latency_max_cycles,5
aisrx,bench_ingress_latency_min_cycles,5
aisrx,cell_area_um2,1.31803e+06
aisrx,core_area_um2,6.62529e+06
aisrx,die_area_um2,6.68292e+06
aisrx,excepted_endpoints,824
aisrx,exceptions,15
aisrx,hold_slack_ns,0.095857
aisrx,ingress_latency_spread_cycles,0
aisrx,max_delays_ns,5
aisrx,period_ns,9.76562
aisrx,power_mw,222.691
aisrx,setup_slack_ns,0.133119
aisrx,synth_cells,93176
aisrx,timed_endpoints,90498
aisrx,wire_length_um,6.61835e+06
