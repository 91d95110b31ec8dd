# After the placement repair: the core reset tree, scan input delays, new ingress cells into
# the fence, then legalization
source [file join [file dirname [info script]] reset_tree.tcl]

# Shift hold from scan_in to the first flop of a lane chain was 25 ps short at the typical and
# fast corners, where the flow's own repair sees scan_en free. A delay cell at each scan_in
# port covers it, and costs nothing at 25 MHz.
foreach port [get_ports scan_in*] {
    set net [get_full_name [get_nets -of_objects $port]]
    set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net $net -buffer_name scan_in_delay]
}

source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
estimate_parasitics -placement
