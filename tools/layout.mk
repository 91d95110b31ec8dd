# Options of laypnr's own, for flow/flow.mk

# Tree builder: skew bounded below the tightest clock target (lanes, 0.5 ns) with room for
# routing, and clock pin slew aimed at 0.18 ns at the slow corner. At 0.2 ns three pins under one
# leaf of the second halfband reached 155 ps at the typical corner, over its 150 ps limit. Clock gates are copied where their registers lie far apart, so that each
# copy drives a small local tree. Without copies the large gates (filter-bank MAC, FFT kernel,
# halfbands) put up to 2.3 ns of tree behind the gate, and all of core_clk was balanced to that.
export LAYOUT_CTS_OPTIONS := -max_skew 0.3 -max_slew 0.18 -clone_clock_gates

# Bounds on the core_clk distribution's routes (tools/clock_routing.tcl), before global routing
# and before detailed routing
export CLOCK_ROUTING_TCL := $(abspath tools/clock_routing.tcl)
export PRE_DETAIL_ROUTE_TCL := $(abspath tools/clock_routing.tcl)

# Bounds on the capture cancel ECO's long net, for its routing in the scratch layout
export ECO_ROUTING_TCL := $(abspath tools/eco_routing.tcl)
