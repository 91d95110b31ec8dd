# Before detailed placement: tie cells keep a site clear on each side, since conb_1 abutting
# some cells breaks npc.2, and repair cells join the ingress fence
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] fence_join.tcl]
