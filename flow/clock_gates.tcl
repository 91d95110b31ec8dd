# Clock gate copies by region, before the clock trees are built
#
# A gate whose registers lie in two logic channels (or a channel and the front end) puts a net
# of its own tree across an SRAM row. The router takes it round the row through a column gap,
# which the tree builder's estimates do not see: one such net in channel A reached 0.65 pF and
# 0.97 ns of slew. Each region's registers get a copy of the gate at their centre, on the
# gate's clock, enable and test enable.

proc sink_point {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set split_gates 0
set copies 0
foreach gate [$block getInsts] {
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
            dict lappend groups [outline::region $plan {*}[sink_point $iterm]] $iterm
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    incr split_gates

    # The gate keeps its largest group
    set sizes [lmap region [dict keys $groups] { list [llength [dict get $groups $region]] $region }]
    set regions [lmap pair [lsort -integer -decreasing -index 0 $sizes] { lindex $pair 1 }]
    set master [$gate getMaster]
    set base [string map {. _ [ _ ] _ \\ ""} [$gate getName]]
    foreach region $regions {
        set group [dict get $groups $region]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [sink_point $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x / [llength $group] * $dbu) - [$master getWidth] / 2}]
        set y [expr {round($sum_y / [llength $group] * $dbu) - [$master getHeight] / 2}]
        if {$region eq [lindex $regions 0]} {
            $gate setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block $master ${base}_$region]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${base}_${region}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
utl::info FLW 907 "clock gates: $split_gates span two regions or more, $copies copies"
