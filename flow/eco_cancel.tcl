# Capture cancel ECO on the routed database of release 1.2, its first step: the change and the new
# cells' first places. Reads the release's 6_final.odb and writes 5_5_placed.odb and .def of the
# eco flow variant; flow/eco_sites.py, flow/eco_route.tcl and flow/eco_finish.tcl go on from them
# (eco/capture-cancel/eco.mk), and the flow's finish writes the final views.
#
# The change list (ECO_CHANGES) comes from the comparison of the release's synthesized netlist
# with that of the patched RTL. Every register whose next state changed is one that the patch
# clears on capture_cancel, so each gets an AND with the inverted cancel in front of its D pin.
# The one new register, u_csr.cap_cancel, takes the term that the other COMMAND pulses share,
# ANDed with access_wdata[4], and joins the nearest scan chain. No start cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added {}
set lost_pin {}
proc eco_add {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "ECO: could not add $name"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "ECO: could not add net $name"
    }
    $net setSigType SIGNAL
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    # The reset and scan enable trees are kept from repair, and the new flop joins them
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        lappend ::lost_pin $old
    }
    $iterm connect $net
    $net setDoNotTouch $held
}

# Change list
set cleared {}
set new_registers {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] kind register
    switch -- $kind {
        cleared { lappend cleared $register }
        new { lappend new_registers $register }
        default { error "ECO: unknown change '$kind' in $::env(ECO_CHANGES)" }
    }
}
close $changes
if {$new_registers ne [list {u_csr.cap_cancel$_DFF_PP0_}]} {
    error "ECO: this script adds u_csr.cap_cancel alone, the change list has: $new_registers"
}
utl::info FLW 930 "ECO: [llength $cleared] registers cleared on cancel, [llength $new_registers] new"

remove_fillers

# The term write_ok & (address == COMMAND) is the input that the D drivers of the four COMMAND
# pulses share. Each driver is a NOR of that term's inverse and a data bit's inverse.
set shared {}
set first 1
foreach name {u_csr.cap_start$_DFF_PP0_ u_csr.fault_clear$_DFF_PP0_ u_csr.counter_clear$_DFF_PP0_
        u_csr.frame_clear$_DFF_PP0_} {
    set d_net [eco_pin_net [eco_inst $name] D]
    set driver ""
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__nor2_* [[$driver getMaster] getName]]} {
        error "ECO: the D pin of $name is not driven by a two-input NOR"
    }
    set inputs [list [[eco_pin_net $driver A] getName] [[eco_pin_net $driver B] getName]]
    if {$first} {
        set shared $inputs
        set first 0
    } else {
        set shared [lmap net $shared { if {$net in $inputs} { set net } else continue }]
    }
}
if {[llength $shared] != 1} {
    error "ECO: the COMMAND pulses share [llength $shared] input nets ($shared), not one"
}
set command_write_n [$block findNet [lindex $shared 0]]
set wdata4_q [eco_pin_net [eco_inst {u_csr.access_wdata[4]$_DFF_P_}] Q]

# The decode and the new register sit beside cap_start, the first of the COMMAND pulses, where the
# shared COMMAND term is local. access_wdata[4] reaches that part of the register file through a
# chain of inverters and buffers from its register by the APB pins; the decode takes the copy of
# it, in its own polarity, that has a pin nearest to cap_start. The register's output goes to the
# cancel term among the cleared registers along the channel between the first two SRAM rows, which
# needs no crossing of a row: a buf_16 drives it from the register, and a second buf_16 at the far
# end gives the long wire a gate area that keeps it within the antenna rules. (Beside
# access_wdata[4], by the APB pins, the decode needed the COMMAND term across the die and the
# register's output had to cross an SRAM row, whose channels have no free track once every other
# wire is held.)
set anchor_inst [eco_inst {u_csr.cap_start$_DFF_PP0_}]
lassign [eco_center $anchor_inst] anchor_x anchor_y

proc eco_is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}
set wdata4 ""
set best ""
set seen {}
set queue [list [list $wdata4_q 1]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net positive
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [eco_center $inst] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$positive && ($best eq "" || $distance < $best)} {
            set best $distance
            set wdata4 $net
        }
        if {[eco_is_repeater $inst]} {
            set out [[lindex [lmap t [$inst getITerms] { if {[$t isOutputSignal]} { set t } else continue }] 0] getNet]
            if {$out ne "NULL"} {
                set inverted [string match *inv_* [[$inst getMaster] getName]]
                lappend queue [list $out [expr {$inverted ? !$positive : $positive}]]
            }
        }
    }
}
if {$wdata4 eq ""} {
    error "ECO: no copy of access_wdata[4] in its own polarity"
}
utl::info FLW 940 "ECO: the decode takes access_wdata\[4\] from [$wdata4 getName], a pin [expr {$best / double($dbu)}] um from cap_start"

set sum_x 0.0
set sum_y 0.0
foreach name $cleared {
    lassign [eco_center [eco_inst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle_x [expr {$sum_x / [llength $cleared]}]
set middle_y [expr {$sum_y / [llength $cleared]}]

set cap_cancel [eco_add sky130_fd_sc_hd__sdfrtp_1 {u_csr.cap_cancel$_DFF_PP0_} $anchor_x $anchor_y]
set cancel_decode [eco_add sky130_fd_sc_hd__nor2b_2 eco_cancel_decode $anchor_x $anchor_y]
set cancel_driver [eco_add sky130_fd_sc_hd__buf_16 eco_cancel_driver $anchor_x $anchor_y]
set cancel_receiver [eco_add sky130_fd_sc_hd__buf_16 eco_cancel_receiver $middle_x $middle_y]
set cancel_d [eco_new_net eco_cancel_d]
eco_connect $cancel_decode A $command_write_n
eco_connect $cancel_decode B_N $wdata4
eco_connect $cancel_decode Y $cancel_d
eco_connect $cap_cancel D $cancel_d

# Clock, reset and scan enable as those of the nearest register on an ungated core_clk leaf with
# the core reset
set nearest ""
set neighbour ""
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfrtp_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$clock eq "NULL" || $reset eq "NULL" || ![string match clknet_leaf_*_core_clk_tap_* [$clock getName]]
            || ![string match core_reset_tree_* [$reset getName]]} {
        continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set neighbour $inst
    }
}
if {$neighbour eq ""} {
    error "ECO: no register on an ungated core_clk leaf with the core reset"
}
utl::info FLW 936 "ECO: the new register takes clock, reset and scan enable of [$neighbour getName], [expr {$nearest / double($dbu)}] um away"
foreach pin {CLK RESET_B SCE} {
    eco_connect $cap_cancel $pin [eco_pin_net $neighbour $pin]
}

# Scan: the new flop goes into the nearest core_clk chain, behind the flop nearest to it that
# has a successor
set chain_rows {}
set chains [open $::env(ECO_CHAINS_IN)]
set header [gets $chains]
while {[gets $chains line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $chains
set start_row -1
set nearest ""
for {set index 0} {$index + 1 < [llength $chain_rows]} {incr index} {
    set row [lindex $chain_rows $index]
    set next [lindex $chain_rows [expr {$index + 1}]]
    if {[lindex $row 2] ne "core_clk" || [lindex $next 0] ne [lindex $row 0]} {
        continue
    }
    lassign [eco_center [eco_inst [string map {\\ {}} [lindex $row 3]]]] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set start_row $index
    }
}
if {$start_row < 0} {
    error "ECO: no core_clk scan chain link found"
}
set predecessor [eco_inst [string map {\\ {}} [lindex $chain_rows $start_row 3]]]
set successor [eco_inst [string map {\\ {}} [lindex $chain_rows [expr {$start_row + 1}] 3]]]
utl::info FLW 932 "ECO: scan chain [lindex $chain_rows $start_row 0] gets the new flop between [$predecessor getName] and [$successor getName]"
set cancel_q [eco_new_net eco_cap_cancel_q]
set cancel_far [eco_new_net eco_cap_cancel_far]
set cancel_near [eco_new_net eco_cap_cancel_near]
eco_connect $cap_cancel SCD [eco_pin_net $successor SCD]
eco_connect $cap_cancel Q $cancel_q
eco_connect $successor SCD $cancel_q
eco_connect $cancel_driver A $cancel_q
eco_connect $cancel_driver X $cancel_far
eco_connect $cancel_receiver A $cancel_far
eco_connect $cancel_receiver X $cancel_near

# Cancel term: cap_cancel & cap_active & ~tvalid
set cap_active [eco_inst {u_msg_buf.cap_active$_DFFE_PP0P_}]
set tvalid [eco_inst {u_msg_buf.u_axis_tx.tvalid$_DFFE_PP0P_}]
set cancel_gate [eco_add sky130_fd_sc_hd__and3b_4 eco_capture_cancel $middle_x $middle_y]
set cancel_net [eco_new_net eco_capture_cancel_net]
eco_connect $cancel_gate A_N [eco_pin_net $tvalid Q]
eco_connect $cancel_gate B $cancel_near
eco_connect $cancel_gate C [eco_pin_net $cap_active Q]
eco_connect $cancel_gate X $cancel_net

# A clear in front of each changed register
set index 0
foreach name $cleared {
    set register [eco_inst $name]
    lassign [eco_center $register] x y
    set gate [eco_add sky130_fd_sc_hd__and2b_1 eco_cancel_clear_$index $x $y]
    set gated [eco_new_net eco_cancel_clear_${index}_d]
    eco_connect $gate B [eco_pin_net $register D]
    eco_connect $gate A_N $cancel_net
    eco_connect $gate X $gated
    eco_connect $register D $gated
    incr index
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets of the new cells: new nets, and old ones that lost or gained a pin. A net that lost a pin
# loses its wires, while one that only gained a pin (the clock, reset and scan enable among them)
# keeps them and is only joined to the new pin.
set reroute {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && $net ni $reroute} {
            lappend reroute $net
        }
    }
}
foreach net $reroute {
    if {$net in $lost_pin && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Scan chain list with the new flop
set chains [open $::env(ECO_CHAINS_OUT) w]
puts $chains $header
set index 0
set position 0
set chain_id ""
foreach row $chain_rows {
    if {[lindex $row 0] ne $chain_id} {
        set chain_id [lindex $row 0]
        set position 0
    }
    puts $chains [join [list [lindex $row 0] $position [lindex $row 2] [lindex $row 3]] \t]
    incr position
    if {$index == $start_row} {
        puts $chains [join [list [lindex $row 0] $position [lindex $row 2] {u_csr.cap_cancel$_DFF_PP0_}] \t]
        incr position
    }
    incr index
}
close $chains

# The placed layout for flow/eco_sites.py, which moves the new cells to sites whose pins the
# other nets' wires leave free, and for the routing among held wires (flow/eco_hold.py,
# flow/eco_route.tcl); flow/eco_finish.tcl takes this database on from there.
set names [open $::env(RESULTS_DIR)/5_5_reroute.txt w]
foreach net $reroute {
    puts $names [$net getName]
}
close $names
set names [open $::env(RESULTS_DIR)/5_5_new_cells.txt w]
foreach inst $added {
    puts $names [$inst getName]
}
close $names
write_def $::env(RESULTS_DIR)/5_5_placed.def
orfs_write_db $::env(RESULTS_DIR)/5_5_placed.odb
