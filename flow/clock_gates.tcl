# core_clk gate copies by leaf cluster, before the clock trees are built
#
# A gate whose registers lie in two channels puts a net of its own tree across an SRAM row, which
# the router takes round through a column gap that the tree builder's estimates do not see: one
# such net in channel A reached 0.65 pF and 0.97 ns of slew. A large gate also put up to 2.3 ns
# of tree behind it, and the builder balanced all of core_clk to that. Each cluster of a gate's
# registers in one tap area therefore gets its own copy of the gate at its centre, on the gate's
# enable and test enable and the area's tap, so no gate's tree crosses a row or needs more than
# a level or two. Every copy is an sdlclkp_4. Sourced by clock_taps.tcl, which gives the loads,
# tap_area, leaf_clusters, cluster_point and tap_net.

set split_gates 0
set copies 0
foreach clock_pin $loads {
    set gate [$clock_pin getInst]
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set groups [dict create]
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend groups [tap_area {*}[pin_point $iterm]] $iterm
        }
    }

    # The gate keeps its largest cluster
    set clusters {}
    dict for {area group} $groups {
        foreach cluster [leaf_clusters $group] {
            lappend clusters [list [llength $cluster] $area $cluster]
        }
    }
    set clusters [lsort -integer -decreasing -index 0 $clusters]
    $gate swapMaster $gate_master
    set master $gate_master
    set base [string map {. _ [ _ ] _ \\ ""} [$gate getName]]
    set index 0
    foreach entry $clusters {
        lassign $entry count area group
        lassign [cluster_point $group [dict get $tap_point $area]] x y
        set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
        set y [expr {round($y * $dbu) - [$master getHeight] / 2}]
        if {$index == 0} {
            $gate setLocation $x $y
            $clock_pin connect [dict get $tap_net $area]
            incr index
            continue
        }
        set copy [odb::dbInst_create $block $master ${base}_${area}_$index]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect [dict get $tap_net $area]
        set net [odb::dbNet_create $block ${base}_${area}_${index}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
        incr index
    }
    if {[llength $clusters] > 1} {
        incr split_gates
    }
}
utl::info FLW 907 "core_clk gates: $split_gates in more than one leaf cluster, $copies copies"
