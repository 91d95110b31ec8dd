# Before the clock tree: the core_clk trunk from the south pin to the spine, its distribution to
# taps, and gate copies below the taps

global plan block dbu driver_master distribution_nets distribution_cells
source [file join [file dirname [info script]] outline.tcl]
set plan [outline::compute]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The trunk is built from clkinv_16 rather than clkbuf_16. An inverter stage takes about 0.3 ns
# at the slow corner on 770 um of wire, a buffer stage 0.45 ns.
set driver_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set distribution_nets {}
set distribution_cells {}

proc add_driver {name x y input_net} {
    global block dbu driver_master distribution_nets distribution_cells
    set cell [odb::dbInst_create $block $driver_master $name]
    [$cell findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    set width [$driver_master getWidth]
    set height [$driver_master getHeight]
    $cell setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
    $cell setPlacementStatus PLACED
    lappend distribution_cells $name
    lappend distribution_nets $net
    return $net
}

# Root point on the middle of the spine, at the x where the way to the far end of the north channel
# equals the way to the top of the west strip. Those are the sinks farthest from the root, so the
# tree below the root is as short as the outline allows. At the die centre the west strip's top
# was 360 um farther from the root than any other sink.
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
lassign [dict get $plan channels spine] spine_bottom spine_top
lassign [dict get $plan channels B] north_bottom north_top
set centre_y [expr {($spine_bottom + $spine_top) / 2.0}]
set north_y [expr {($north_bottom + $north_top) / 2.0}]
set centre_x [expr {($core_x2 + ($north_y - $centre_y) - ($core_y2 - $centre_y)) / 2.0}]

# Trunk: from the pin north along the front end's east side to the spine, then east to the
# centre, on three equal segments. The third point holds three inverters, which drive the twelve
# hubs at the root point (clock_taps.tcl).
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set start_y [expr {$core_y1 + 2.0}]
set rise [expr {$centre_y - $start_y}]
set run [expr {$centre_x - $pin_x}]
set length [expr {$rise + $run}]

set loads [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
foreach iterm $loads {
    $iterm disconnect
}

set trunk_net $root_net
for {set index 0} {$index < 3} {incr index} {
    set along [expr {$length * $index / 3.0}]
    if {$along <= $rise} {
        set point [list $pin_x [expr {$start_y + $along}]]
    } else {
        set point [list [expr {$pin_x + $along - $rise}] $centre_y]
    }
    if {$index < 2} {
        set trunk_net [add_driver core_clk_trunk_$index {*}$point $trunk_net]
    }
}
set trunk_point $point
set root_point [list $centre_x $centre_y]
source [file join [file dirname [info script]] clock_taps.tcl]

global_connect
detailed_placement
foreach name $distribution_cells {
    set_dont_touch [get_cells $name]
}
set_dont_touch [get_nets core_clk]
foreach net $distribution_nets {
    if {$net ni $tap_nets} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Trunk and distribution wires at double width and spacing on met3 and met4, the clock layers
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $distribution_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

utl::info FLW 906 [format "core_clk trunk and distribution: %d cells from (%.0f, %.0f) to (%.0f, %.0f) um" \
    [llength $distribution_cells] $pin_x $start_y $centre_x $centre_y]

# The builder grows each clock's tree from its pin. Through the dont_touch trunk and
# distribution it reaches the 36 tap nets, builds the levels below each tap and balances the taps
# against each other, gate copies included. Given the tap nets as roots (-clk_nets), it balanced
# each tap on its own and built nothing behind the gates. Inverters are allowed in the trees.
set ::env(CTS_ARGS) [concat \
    -buf_list {{sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}} \
    [expr {[info exists ::env(LAYOUT_CTS_OPTIONS)] ? $::env(LAYOUT_CTS_OPTIONS) : ""}]]
