# Repair on routed wires for flow/eco.tcl, with laypnr's own command: it extracts, repairs setup,
# hold and the limits, routes the changes and undoes rounds that lose
repair_routed_timing -rounds 3 -setup_margin 0.0 -hold_margin 0.02 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
