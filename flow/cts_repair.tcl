# After the clock tree: port budgets against the built tree, then setup and hold repair at both
# corners and legalization

set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
