# Before global routing: per-layer capacity, repair margins and tie-cell padding

# Reserve on met1 and met2 for pin access; channels between SRAM rows carry most of the wiring,
# so met3 and met4 keep nearly all their tracks. With 0.30 and 0.25 the routes of this placement
# ended with 61 gcell edges short of tracks, all in channels A and B.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

# The repair after global routing fixes the nets that detour round an SRAM row, which placement
# estimates do not see (3.9 ns of setup on the filter-bank MAC without it). Its buffers leave
# the incremental routes with some overflow, on which the router would reroute every net and
# stop, so the global route may end crowded. Detailed routing then clears it: at the first such
# run it ended with no violation.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock distribution hops on the clock layers and near their span
source $::env(CLOCK_ROUTING_TCL)
