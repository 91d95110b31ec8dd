# Before global routing: per-layer capacity, repair margins and tie-cell padding

# Reserve on met1 and met2 for pin access; channels between SRAM rows carry most of the wiring,
# so met3 and met4 keep nearly all their tracks
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
