# Before the clock tree: the core_clk trunk from the south pin to the die centre, and the nets
# that the tree builder works on

source [file join [file dirname [info script]] outline.tcl]
set plan [outline::compute]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Trunk: north from the pin up the front end's east side, then east along the middle of the
# spine to the die centre, with a clkbuf_16 at the corner, the end and every 1,100 um between.
# A clkbuf_16 takes about 0.3 ns at the slow corner, loaded or not, so few long segments keep
# the insertion delay down. Its cells and nets are dont_touch, so the tree builder and the
# repairs take its end as the root of core_clk.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_step 1100.0
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
lassign [dict get $plan die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $plan channels spine] spine_bottom spine_top
set start [list $pin_x $core_y1]
set corner [list $pin_x [expr {($spine_bottom + $spine_top) / 2.0}]]
set end [list [expr {($die_x1 + $die_x2) / 2.0}] [lindex $corner 1]]

set points {}
foreach {from to} [list $start $corner $corner $end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend points [list [expr {$x1 + ($x2 - $x1) * $step / $steps}] [expr {$y1 + ($y2 - $y1) * $step / $steps}]]
    }
}

set loads [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
set tree_net [odb::dbNet_create $block core_clk_tree]
$tree_net setSigType CLOCK
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
}
set driver_net $root_net
set trunk_cells {}
set index 0
foreach point $points {
    lassign $point x y
    set name core_clk_trunk_$index
    set buffer [odb::dbInst_create $block $trunk_master $name]
    [$buffer findITerm A] connect $driver_net
    if {$index == [llength $points] - 1} {
        set driver_net $tree_net
    } else {
        set driver_net [odb::dbNet_create $block ${name}_net]
        $driver_net setSigType CLOCK
    }
    [$buffer findITerm X] connect $driver_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $name
    incr index
}
global_connect
detailed_placement
foreach name $trunk_cells {
    set_dont_touch [get_cells $name]
    if {$name ne [lindex $trunk_cells end]} {
        set_dont_touch [get_nets ${name}_net]
    }
}
utl::info FLW 906 [format "core_clk trunk: %d clkbuf_16 from (%.0f, %.0f) to (%.0f, %.0f) um" \
    [llength $trunk_cells] {*}$start {*}$end]

# The builder starts every tree at its clock pin and takes in the clock gates, balancing their
# branches against the rest. The dont_touch trunk stays as it is, so core_clk's tree hangs from
# its end. The stage passes these options to the builder, with those of the layout tool.
set ::env(CTS_ARGS) [concat \
    -buf_list {{sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -repair_clock_nets \
    [expr {[info exists ::env(LAYOUT_CTS_OPTIONS)] ? $::env(LAYOUT_CTS_OPTIONS) : ""}]]
