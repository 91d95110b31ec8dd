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
aisrx-eco,bench_frame_cycles,2048
aisrx-eco,bench_ingress_latency_max_cycles,5
aisrx-eco,bench_ingress_latency_min_cycles,5
aisrx-eco,cell_area_um2,1.31826e+06
aisrx-eco,core_area_um2,6.62529e+06
aisrx-eco,die_area_um2,6.68292e+06
aisrx-eco,excepted_endpoints,824
aisrx-eco,exceptions,15
aisrx-eco,hold_slack_ns,0.095905
aisrx-eco,ingress_latency_spread_cycles,0
aisrx-eco,max_delays_ns,5
aisrx-eco,period_ns,9.76562
aisrx-eco,power_mw,222.702
aisrx-eco,setup_slack_ns,0.136096
aisrx-eco,synth_cells,93223
aisrx-eco,timed_endpoints,90503
aisrx-eco,wire_length_um,6.62201e+06
