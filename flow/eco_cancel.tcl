# Capture cancel ECO on the routed database of release 1.2. Reads the release's 6_final.odb and
# writes 5_route.odb of the eco flow variant, from which the flow's finish writes the final views.
#
# The change list (ECO_CHANGES) comes from the comparison of the release's synthesized netlist
# with that of the patched RTL. Every register whose next state changed is one that the patch
# clears on capture_cancel, so each gets an AND with the inverted cancel in front of its D pin.
# The one new register, u_csr.cap_cancel, takes the term that the other COMMAND pulses share,
# ANDed with access_wdata[4], and joins the nearest scan chain. No start cell moves, and the
# nets of the new cells are routed again incrementally.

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
global_route -start_incremental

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
set wdata4 [eco_pin_net [eco_inst {u_csr.access_wdata[4]$_DFF_P_}] Q]

# The cancel term and the clears sit among the cleared registers. The decode and the new register
# sit beside access_wdata[4], by the APB pins. The shared COMMAND term comes from the register
# file's west side through two repeaters 0.85 mm apart, and a third repeater takes the register's
# output 0.6 mm to the cancel term. Either decode input loaded with a wire across the die slowed
# its own paths by 4 ns, one buf_8 for the 1.7 mm left 1.2 ns of slew at the far end, and with the
# register beside the cancel term the decode and both wires in one cycle missed setup by 0.15 ns.
set sum_x 0.0
set sum_y 0.0
foreach name $cleared {
    lassign [eco_center [eco_inst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle_x [expr {$sum_x / [llength $cleared]}]
set middle_y [expr {$sum_y / [llength $cleared]}]

set command_driver ""
foreach iterm [$command_write_n getITerms] {
    if {[$iterm isOutputSignal]} {
        set command_driver [$iterm getInst]
    }
}
if {$command_driver eq ""} {
    error "ECO: the shared COMMAND term has no driver"
}
lassign [eco_center $command_driver] west_x west_y
lassign [eco_center [eco_inst {u_csr.access_wdata[4]$_DFF_P_}]] east_x east_y

set cap_cancel [eco_add sky130_fd_sc_hd__sdfrtp_1 {u_csr.cap_cancel$_DFF_PP0_} $east_x $east_y]
set command_repeater [eco_add sky130_fd_sc_hd__buf_8 eco_command_repeater $west_x $west_y]
# Halfway along the channel of access_wdata[4], since the straight midpoint lies in an SRAM
set command_relay [eco_add sky130_fd_sc_hd__buf_8 eco_command_relay [expr {($west_x + $east_x) / 2}] $east_y]
set cancel_decode [eco_add sky130_fd_sc_hd__nor2b_2 eco_cancel_decode $east_x $east_y]
set cancel_repeater [eco_add sky130_fd_sc_hd__buf_8 eco_cancel_repeater $east_x $east_y]
set command_near [eco_new_net eco_command_write_n_west]
set command_far [eco_new_net eco_command_write_n]
set cancel_d [eco_new_net eco_cancel_d]
eco_connect $command_repeater A $command_write_n
eco_connect $command_repeater X $command_near
eco_connect $command_relay A $command_near
eco_connect $command_relay X $command_far
eco_connect $cancel_decode A $command_far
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
    set distance [expr {abs($x - $east_x) + abs($y - $east_y)}]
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
    set distance [expr {abs($x - $east_x) + abs($y - $east_y)}]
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
eco_connect $cap_cancel SCD [eco_pin_net $successor SCD]
eco_connect $cap_cancel Q $cancel_q
eco_connect $successor SCD $cancel_q
eco_connect $cancel_repeater A $cancel_q
eco_connect $cancel_repeater X $cancel_far

# Cancel term: cap_cancel & cap_active & ~tvalid
set cap_active [eco_inst {u_msg_buf.cap_active$_DFFE_PP0P_}]
set tvalid [eco_inst {u_msg_buf.u_axis_tx.tvalid$_DFFE_PP0P_}]
set cancel_gate [eco_add sky130_fd_sc_hd__and3b_4 eco_capture_cancel $middle_x $middle_y]
set cancel_net [eco_new_net eco_capture_cancel_net]
eco_connect $cancel_gate A_N [eco_pin_net $tvalid Q]
eco_connect $cancel_gate B $cancel_far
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
global_route -end_incremental
source $::env(CLOCK_ROUTING_TCL)
source $::env(ECO_ROUTING_TCL)

set drc_report $::env(REPORTS_DIR)/5_5_cancel_drc.rpt
proc eco_route {drc_report} {
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -droute_end_iter 64 -verbose 1 -output_drc $drc_report
        if {![file exists $drc_report] || [file size $drc_report] == 0} {
            return
        }
        utl::warn FLW 931 "ECO route call $call left violations; routing again"
    }
    error "ECO: detailed routing left violations after three calls ($drc_report)"
}
eco_route $drc_report
if {[check_antennas] > 0} {
    repair_antennas -diode_only
    eco_route $drc_report
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_cancel_antennas.log

# Fill
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing of the changed cones on the sign-off's extraction (scripts/extract_rc.tcl, maximum RC
# for the slow corner and minimum for the fast one): the D pins of the cleared registers and of the
# new register for setup and hold, and the pins of the new cells for slew and load. A miss sizes
# up the new cells on it within their family, and only their nets are routed again. No other cell
# is touched.
set project [file normalize [file join $::env(CONSTRAINTS_DIR) ..]]
set kit [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]

proc cone_extract {project kit} {
    set base $::env(RESULTS_DIR)/5_5_cancel
    write_def $base.def
    foreach {scene corner} {slow ss fast ff} {
        file delete -force ${base}_$scene.status
        exec sh -c "DEF=$base.def CORNER=$corner KIT_DIR=$kit SPEF_OUT=${base}_$scene.spef \
            openroad -exit -no_init -threads 1 $project/scripts/extract_rc.tcl > ${base}_$scene.log 2>&1; \
            echo \$? > ${base}_$scene.status" &
    }
    foreach scene {slow fast} {
        while {![file exists ${base}_$scene.status]} {
            after 2000
        }
        set status [string trim [exec cat ${base}_$scene.status]]
        if {$status ne "0"} {
            error "ECO: extraction at $scene exited $status (${base}_$scene.log)"
        }
        read_spef -corner $scene ${base}_$scene.spef
    }
    file delete $base.def
}

set endpoints {}
foreach name [concat $cleared [list {u_csr.cap_cancel$_DFF_PP0_}]] {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {$pin eq ""} {
        error "ECO: no pin $name/D in the timer"
    }
    lappend endpoints $pin
}
set added_names [lmap inst $added { $inst getName }]

proc cone_misses {endpoints added_names setup_margin report} {
    set missed {}
    set file [open $report w]
    foreach pin $endpoints {
        foreach {delay scene limit} [list max slow $setup_margin min fast 0.0] {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay -scene $scene] 0]
            if {$path eq ""} {
                error "ECO: no timing path to [get_full_name $pin]"
            }
            set slack [get_property $path slack]
            puts $file [format "%-60s %-5s %-4s %8.3f" [get_full_name $pin] $scene $delay $slack]
            if {$slack < $limit} {
                foreach point [get_property $path points] {
                    set inst [get_full_name [[get_property $point pin] instance]]
                    if {$inst in $added_names && $inst ni $missed} {
                        lappend missed $inst
                    }
                }
            }
        }
    }
    report_check_types -max_slew -max_capacitance -violators > $report.limits
    set limits [open $report.limits]
    foreach line [split [read $limits] \n] {
        foreach name $added_names {
            if {[string first "$name/" $line] >= 0 && $name ni $missed} {
                lappend missed $name
            }
        }
    }
    close $limits
    close $file
    return $missed
}

cone_extract $project $kit
set missed [cone_misses $endpoints $added_names $setup_margin $::env(REPORTS_DIR)/5_5_cancel_cones.rpt]
set resized {}
foreach name $missed {
    set inst [$block findInst $name]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        continue
    }
    foreach candidate {2 4 8 12 16} {
        if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
            $inst swapMaster [$db findMaster ${family}_$candidate]
            lappend resized $inst
            break
        }
    }
}
utl::info FLW 937 "ECO: [llength $missed] new cells on missed cone paths or limits, [llength $resized] sized up"
if {[llength $resized]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    eco_route $drc_report
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    cone_extract $project $kit
    set missed [cone_misses $endpoints $added_names $setup_margin $::env(REPORTS_DIR)/5_5_cancel_cones_after.rpt]
    if {[llength $missed]} {
        error "ECO: the changed cones still miss after sizing ([join $missed {, }])"
    }
}

set record [open $::env(REPORTS_DIR)/5_5_cancel_changes.rpt w]
puts $record "cells added [llength $added]"
foreach inst $added {
    lassign [eco_center $inst] x y
    puts $record [format "  %-32s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $record "nets routed again [llength $reroute]"
foreach net $reroute {
    puts $record "  [$net getName] [$net getSigType]"
}
close $record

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

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
