# core_clk distribution from the trunk to the taps, and the gate copies below the taps. Sourced
# by clock_tree.tcl, which gives the plan, the trunk's last net and point, the root point and the
# clock loads.
#
# Sizes, for 17,501 sinks on the release netlist (11,635 of them behind 221 gates):
#   taps      36 of about 490 sinks each, in combs of three along a channel: 9 in the spine,
#             9 in channel B, 6 in channel A, 3 x 3 in the front end and 3 in the west strip.
#             The cuts fall at equal sink counts, so the pitch is 250 to 450 um.
#   stages    3 trunk_2 inverters at the trunk's last point, each driving 4 hubs at the root
#             point; 12 hub inverters, each with a point-to-point hop to a relay; 12 relays, each
#             with a hop to a comb driver; 12 comb drivers, each on a line of three taps; 36
#             clkbuf_16 taps. Six inversions, so the tap nets carry the true clock.
#   leaves    Each gate gets a copy (sdlclkp_4) for every cluster of up to 20 of its registers
#             within 120 um in one tap area, on that area's tap. Ungated registers hang on the
#             tap itself. The tree builder grows the levels below the taps, through the copies.
#   balance   The two hops of every branch add up to the same length, the routed distance from
#             the root to the farthest comb (2,000 um on the release outline), so every branch
#             drives the same wire through the same cells. A relay sits where the two hops split
#             that length as evenly as the outline allows, off the direct way for the near combs.

global leaf_size leaf_span area_cuts row_boxes keepout_box fence_boxes grid_blocked grid_columns grid_rows \
    grid_step from_root branch_length root_x root_y north_x south_x
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_size 20
set leaf_span 120
set grid_step 20.0

lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
lassign [dict get $plan sram] sram_width sram_height
set north_x [lindex [lindex [dict get $plan rows] 0] 3]
set south_x [lindex [lindex [dict get $plan rows] 2] 3]

# SRAM boxes, the keep-out and exclusive fences
set sram_boxes {}
set row_boxes {}
foreach row [dict get $plan rows] {
    lassign $row name orient y x roles
    lappend row_boxes [list [expr {$x - $outline::front_end_halo}] $y $core_x2 [expr {$y + $sram_height}]]
    foreach role $roles {
        lappend sram_boxes [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
        set x [expr {$x + $sram_width + $outline::column_gap}]
    }
}
set keepout_box [list 0 0 [expr {$outline::keepout + 10.0}] [expr {$outline::keepout + 10.0}]]
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

proc inside {x y box {margin 0.0}} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin}]
}

# A point where a clock cell may stand: in the core, clear of SRAM rows, their gaps, the keep-out
# and the fences
proc cell_site_free {x y} {
    global plan row_boxes keepout_box fence_boxes
    lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
    if {$x < $core_x1 + 10 || $x > $core_x2 - 10 || $y < $core_y1 + 5 || $y > $core_y2 - 5} {
        return 0
    }
    foreach box [concat $row_boxes [list $keepout_box] $fence_boxes] {
        if {[inside $x $y $box 5.0]} {
            return 0
        }
    }
    return 1
}

# First free point on the way from (x, y) towards (to_x, to_y)
proc free_point {x y to_x to_y} {
    for {set step 0} {$step <= 50} {incr step} {
        set px [expr {$x + ($to_x - $x) * $step / 50.0}]
        set py [expr {$y + ($to_y - $y) * $step / 50.0}]
        if {[cell_site_free $px $py]} {
            return [list $px $py]
        }
    }
    return [list $to_x $to_y]
}

# Tap areas: each region cut into taps of equal sink counts, along its channel, or in the front
# end into three rows of three
proc bin {value cuts} {
    set index 0
    foreach cut $cuts {
        if {$value >= $cut} {
            incr index
        }
    }
    return $index
}

proc quantile_cuts {values count} {
    set sorted [lsort -real $values]
    set cuts {}
    for {set index 1} {$index < $count} {incr index} {
        lappend cuts [lindex $sorted [expr {[llength $sorted] * $index / $count}]]
    }
    return $cuts
}

proc tap_area {x y} {
    global plan area_cuts
    set region [outline::region $plan $x $y]
    switch $region {
        spine - B - A { return ${region}_[bin $x [dict get $area_cuts $region]] }
        strip { return strip_[bin $y [dict get $area_cuts strip]] }
        front {
            set row [bin $y [dict get $area_cuts front]]
            return front_${row}_[bin $x [dict get $area_cuts front_$row]]
        }
    }
}

set combs {}
foreach index {0 3 6} {
    lappend combs [list spine_$index spine_[expr {$index + 1}] spine_[expr {$index + 2}]]
    lappend combs [list B_$index B_[expr {$index + 1}] B_[expr {$index + 2}]]
}
lappend combs {A_0 A_1 A_2} {A_3 A_4 A_5}
foreach row {0 1 2} {
    lappend combs [list front_${row}_0 front_${row}_1 front_${row}_2]
}
lappend combs {strip_0 strip_1 strip_2}

proc pin_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Sinks by tap area, the registers behind gates included
proc load_sinks {iterm} {
    set inst [$iterm getInst]
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        return [list $iterm]
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        return {}
    }
    return [lmap load [$gated_net getITerms] { if {[$load isOutputSignal]} { continue } else { set load } }]
}

set region_points [dict create]
foreach iterm $loads {
    foreach sink [load_sinks $iterm] {
        lassign [pin_point $sink] x y
        dict lappend region_points [outline::region $plan $x $y] [list $x $y]
    }
}
set area_cuts [dict create]
foreach {region count axis} {spine 9 0 B 9 0 A 6 0 strip 3 1} {
    dict set area_cuts $region [quantile_cuts [lmap point [dict get $region_points $region] { lindex $point $axis }] $count]
}
set front_points [dict get $region_points front]
dict set area_cuts front [quantile_cuts [lmap point $front_points { lindex $point 1 }] 3]
foreach row {0 1 2} {
    set row_points [lmap point $front_points {
        if {[bin [lindex $point 1] [dict get $area_cuts front]] == $row} { lindex $point 0 } else { continue } }]
    dict set area_cuts front_$row [quantile_cuts $row_points 3]
}

set area_sum [dict create]
foreach iterm $loads {
    set sinks [load_sinks $iterm]
    foreach sink $sinks {
        lassign [pin_point $sink] x y
        set area [tap_area $x $y]
        if {![dict exists $area_sum $area]} {
            dict set area_sum $area {0 0.0 0.0}
        }
        lassign [dict get $area_sum $area] count sum_x sum_y
        dict set area_sum $area [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}

proc add_cell {master name x y input_net output_pin} {
    global block dbu distribution_nets distribution_cells
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm $output_pin] connect $net
    $cell setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    lappend distribution_cells $name
    lappend distribution_nets $net
    return $net
}

# Taps at the centre of their sinks, moved towards the spine out of rows and fences
lassign $root_point root_x root_y
set tap_point [dict create]
set tap_net [dict create]
foreach comb $combs {
    foreach area $comb {
        if {![dict exists $area_sum $area]} {
            error "clock_taps.tcl: no core_clk sinks in tap area $area"
        }
        lassign [dict get $area_sum $area] count sum_x sum_y
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        dict set tap_point $area [free_point $x $y $x [expr {$y < $root_y ? $y + 200 : $y - 200}]]
    }
}

# Routed distance around the SRAM rows and the keep-out, on a grid
set grid_columns [expr {int(ceil($core_x2 / $grid_step)) + 1}]
set grid_rows [expr {int(ceil($core_y2 / $grid_step)) + 1}]
set grid_blocked {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {($column + 0.5) * $grid_step}]
        set y [expr {($row + 0.5) * $grid_step}]
        set hit [expr {$x < $core_x1 || $x > $core_x2 || $y < $core_y1 || $y > $core_y2}]
        foreach box [concat $sram_boxes [list $keepout_box]] {
            if {[inside $x $y $box]} {
                set hit 1
                break
            }
        }
        lappend grid_blocked $hit
    }
}

proc grid_cell {x y} {
    global grid_step grid_columns
    return [expr {int($y / $grid_step) * $grid_columns + int($x / $grid_step)}]
}

proc grid_distances {x y} {
    global grid_blocked grid_columns grid_step
    set columns $grid_columns
    set blocked $grid_blocked
    set distance [lrepeat [llength $blocked] -1]
    set start [grid_cell $x $y]
    lset distance $start 0
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        set column [expr {$cell % $columns}]
        set next [expr {[lindex $distance $cell] + 1}]
        foreach neighbour [list [expr {$column > 0 ? $cell - 1 : -1}] [expr {$column < $columns - 1 ? $cell + 1 : -1}] \
            [expr {$cell - $columns}] [expr {$cell + $columns}]] {
            if {$neighbour < 0 || $neighbour >= [llength $blocked] || [lindex $blocked $neighbour]
                || [lindex $distance $neighbour] >= 0} {
                continue
            }
            lset distance $neighbour $next
            lappend queue $neighbour
        }
    }
    return [lmap steps $distance { expr {$steps < 0 ? -1 : $steps * $grid_step} }]
}

# Comb drivers at their middle tap; the branch length is the way to the farthest comb
set from_root [grid_distances $root_x $root_y]
set comb_points {}
set branch_length 0.0
foreach comb $combs {
    set point [dict get $tap_point [lindex $comb 1]]
    lappend comb_points $point
    set branch_length [expr {max($branch_length, [lindex $from_root [grid_cell {*}$point]])}]
}

# Relay of each branch: the free point whose two hops add up to the branch length, split as
# evenly as the outline allows. Both hops must be as short as a straight L, so that the placement
# estimates see the wire that the router will lay.
proc relay_point {comb_x comb_y from_comb} {
    global from_root grid_columns grid_rows grid_step branch_length root_x root_y
    set best ""
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $grid_columns} {incr column} {
            set cell [expr {$row * $grid_columns + $column}]
            set first [lindex $from_root $cell]
            set second [lindex $from_comb $cell]
            if {$first < 0 || $second < 0} {
                continue
            }
            set x [expr {($column + 0.5) * $grid_step}]
            set y [expr {($row + 0.5) * $grid_step}]
            if {$first > abs($x - $root_x) + abs($y - $root_y) + 2 * $grid_step
                || $second > abs($x - $comb_x) + abs($y - $comb_y) + 2 * $grid_step} {
                continue
            }
            set cost [expr {4 * abs($first + $second - $branch_length) + abs($first - $second)}]
            if {$best eq "" || $cost < $best_cost} {
                if {![cell_site_free $x $y]} {
                    continue
                }
                set best [list $x $y $first $second]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Trunk end: three inverters, each driving four hubs at the root point
set trunk_end [dict create]
lassign $trunk_point trunk_x trunk_y
for {set index 0} {$index < 3} {incr index} {
    dict set trunk_end $index [add_cell $driver_master core_clk_trunk_2_$index $trunk_x $trunk_y $trunk_net Y]
}

set branch 0
set hops {}
set tap_nets {}
foreach comb $combs point $comb_points {
    lassign $point comb_x comb_y
    set relay [relay_point $comb_x $comb_y [grid_distances $comb_x $comb_y]]
    if {$relay eq ""} {
        error "clock_taps.tcl: no relay point for the comb of [lindex $comb 1]"
    }
    lassign $relay relay_x relay_y first second
    lappend hops [format "%s %.0f+%.0f" [lindex $comb 1] $first $second]
    set net [add_cell $driver_master core_clk_hub_$branch $root_x $root_y [dict get $trunk_end [expr {$branch / 4}]] Y]
    set net [add_cell $driver_master core_clk_relay_$branch $relay_x $relay_y $net Y]
    set comb_net [add_cell $driver_master core_clk_comb_$branch $comb_x $comb_y $net Y]
    foreach area $comb {
        dict set tap_net $area [add_cell $tap_master core_clk_tap_$area {*}[dict get $tap_point $area] $comb_net X]
        lappend tap_nets [dict get $tap_net $area]
    }
    incr branch
}

# Leaf clusters: the sinks of one gate or of the ungated registers in one area, halved along the
# longer side until each holds leaf_size or fewer within leaf_span
proc leaf_clusters {sinks} {
    global leaf_size leaf_span
    set points [lmap iterm $sinks { list $iterm {*}[pin_point $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $leaf_size && $width + $height <= $leaf_span)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]]] [leaf_clusters [lrange $sorted $half end]]]
}

proc cluster_point {sinks towards} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [pin_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [free_point [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] {*}$towards]
}

# Gate copies by leaf cluster, each on its area's tap
source [file join [file dirname [info script]] clock_gates.tcl]

# Ungated sinks straight on their area's tap
set ungated 0
foreach iterm $loads {
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    $iterm connect [dict get $tap_net [tap_area {*}[pin_point $iterm]]]
    incr ungated
}

utl::info FLW 908 [format "core_clk taps: %d in %d combs, branches of %.0f um (%s), %d ungated sinks" \
    [dict size $tap_net] [llength $combs] $branch_length [join $hops ", "] $ungated]
