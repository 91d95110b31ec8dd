# Buffer tree for the core reset, built by location after the placement repair and kept from
# later repairs. Repair had strung the reset into chains of about 20 buffers, which missed
# recovery at the far registers. Each logic channel between the SRAM rows and the west part of
# the core gets a subtree of its own, so that no branch below the top crosses an SRAM row. Plain
# bisection had put buffers between two channels, and their nets detoured round the rows through
# the column gaps, over the slew limit.

# The flow sources this file inside a procedure, so the values that the procedures share are
# declared global
global block db dbu leaf_size plan
source [file join [file dirname [info script]] outline.tcl]
set plan [outline::compute]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_size 32

proc pin_location {iterm} {
    global dbu
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Halves a set of pins across its longer side
proc bisect {iterms} {
    set xs [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [pin_location $iterm] $axis] $iterm }]
    set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Drives the pins from a new buffer at their centroid and returns the buffer's input pin. Each
# buffer above the leaves drives four, and the depth is set so that leaves take up to
# leaf_size pins.
proc build_level {iterms prefix depth} {
    global block dbu db tree_cells tree_nets
    if {$depth == 0} {
        set master [$db findMaster sky130_fd_sc_hd__buf_8]
        set loads $iterms
    } else {
        set master [$db findMaster sky130_fd_sc_hd__buf_16]
        set loads {}
        foreach half [bisect $iterms] {
            foreach quarter [bisect $half] {
                if {[llength $quarter]} {
                    lappend loads [build_level $quarter $prefix [expr {$depth - 1}]]
                }
            }
        }
    }
    set name ${prefix}_[llength $tree_cells]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    lassign [centroid $loads] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend tree_cells $name
    lappend tree_nets ${name}_net
    return [$buffer findITerm A]
}

# Region that holds a pin: a channel, the front end or the west strip
proc pin_region {iterm} {
    global plan
    return [outline::region $plan {*}[pin_location $iterm]]
}

# A strong buffer at the centroid of the given input pins, driving them all
proc drive_pins {iterms prefix} {
    global block dbu db tree_cells tree_nets
    set name ${prefix}_[llength $tree_cells]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lassign [centroid $iterms] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend tree_cells $name
    lappend tree_nets ${name}_net
    return [$buffer findITerm A]
}

# Takes out the repair buffers below a net and builds the tree in their place. Only reset and
# set pins hang on the tree. Other loads, such as the first stage of the APB side's reset
# synchronizer, which has a 5 ns crossing budget, go back on the source net for repair.
proc rebuild_tree {source prefix} {
    global block leaf_size tree_cells tree_nets
    set loads {}
    set buffers {}
    set pending [list $source]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
                lappend buffers $inst
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set reset_pins {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend reset_pins $iterm
        } else {
            $iterm connect $source
        }
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set tree_cells {}
    set tree_nets {}
    set regions [dict create]
    foreach iterm $reset_pins {
        dict lappend regions [pin_region $iterm] $iterm
    }
    set region_inputs {}
    dict for {region pins} $regions {
        set depth [expr {max(0, int(ceil(log(double([llength $pins]) / $leaf_size) / log(4.0))))}]
        lappend region_inputs [build_level $pins ${prefix}_$region $depth]
    }
    [drive_pins $region_inputs $prefix] connect $source
    utl::info FLW 908 "[$source getName]: [llength $reset_pins] reset pins under [llength $tree_cells] buffers"
    return [list $tree_cells $tree_nets]
}

# Core reset: the net behind the synchronizer's test-mode bypass
set sync_register [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_core_rst.sync_n*] 0]
if {$sync_register eq ""} {
    error "reset_tree.tcl: no core reset synchronizer"
}
set reset_net [[[$block findInst $sync_register] findITerm Q] getNet]
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [string match *__mux2* [[[$iterm getInst] getMaster] getName]]} {
        set reset_net [[[$iterm getInst] findITerm X] getNet]
    }
}

lassign [rebuild_tree $reset_net core_reset_tree] cells nets
detailed_placement
set_dont_touch [get_nets [$reset_net getName]]
foreach name $cells {
    set_dont_touch [get_cells $name]
}
foreach name $nets {
    set_dont_touch [get_nets $name]
}
