# Routing bounds of the core_clk distribution, with laypnr's set_net_routing. Sourced before
# global routing (flow/global_route.tcl) and as the detailed route's PRE_DETAIL_ROUTE_TCL hook,
# since the bounds live in the session only.
#
# The hops from the root to the combs are placed so that each is as short as a straight L past
# the SRAM rows, which is the wire the tree step estimates. Unbounded, the detailed route at
# 8 threads took one hub hop from 1,270 to 1,729 um, 880 um of it on met1 and met2, and put
# 0.5 ns of skew on three spine taps. Each hop keeps to met3 and met4 and to its span plus a
# tenth, which also routes it first and lets it give way last.

set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
set clock_bounded 0
foreach net [$clock_block getNets] {
    if {![regexp {^core_clk_(trunk|hub|relay|comb)_} [$net getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($clock_dbu)}]
    set_net_routing -layers met3-met4 -max_length [expr {round(1.1 * $span + 40)}] [$net getName]
    incr clock_bounded
}
if {$clock_bounded == 0} {
    error "clock_routing.tcl: no core_clk distribution nets found"
}
utl::info FLW 925 "core_clk distribution: $clock_bounded nets bounded to met3-met4 and their span"
