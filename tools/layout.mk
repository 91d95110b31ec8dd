# Options of laypnr's own, for flow/flow.mk

# Tree builder: skew bounded below the tightest clock target (lanes, 0.5 ns) with room for
# routing, and clock pin slew aimed at 0.2 ns at the slow corner, which keeps it under 0.15 ns
# at the typical one
export LAYOUT_CTS_OPTIONS := -max_skew 0.3 -max_slew 0.2

