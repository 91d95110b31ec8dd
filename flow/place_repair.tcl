# After the placement repair: the core reset tree, scan input delays, new ingress cells into
# the fence, then legalization
source [file join [file dirname [info script]] reset_tree.tcl]

# Shift hold from scan_in to the first flop of a lane chain was 25 ps short at the typical and
# fast corners after the flow's own hold repair, which times the ports against its own mean
# clock arrival with scan_en free. The hold repair sizes the rest at the fast corner, so each
# scan_in port gets only the shortest delay cell (0.10 ns at ff, 0.16 ns at tt). A dlygate4sd3_1
# here cost 1.2 ns of the setup budget at ss.
foreach port [get_ports scan_in*] {
    set net [get_full_name [get_nets -of_objects $port]]
    set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -net $net -buffer_name scan_in_delay]
}

# test_mode is constant under the layout constraints, so the repairs never look at its nets.
# The sign-off still holds them to the slew limit: its inverter at the west edge drove the reset
# and FIFO muxes across 1.4 mm at 1.68 ns.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
estimate_parasitics -placement
