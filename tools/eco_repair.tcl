# Repair on routed wires for flow/eco.tcl, with laypnr's own commands

# Clock trees evened out on their routed wires. Routing spread core_clk's arrivals from 0.23 ns
# at the tree step to 0.58 ns on extracted wires.
repair_clock_tree -max_skew 0.35 -rounds 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Setup, hold and the limits: it extracts, repairs, routes the changes and undoes rounds that lose.
# Extra rounds and rounds for any gain (-more_rounds -all_gains) gained 0.19 ns on one layout,
# but on the next their rerouting of late nets on faster layers broke a scan input path and
# SRAM pin slews (2.0 ns at ss), so they are not used.
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin 0.02 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Nets over the slew or load limits on extracted wires. The repairs above time these nets on
# estimates, which take the straight way past an SRAM, while the router goes round it through
# a crowded column gap, so they see almost none of them. Their drivers are sized up in place,
# and the nets are routed again first in line with a bound on their length.
# Two passes: a driver sized up in the first pass gets repeaters in the second, where its net
# still reads over the limit.
for {set limits_pass 1} {$limits_pass <= 2} {incr limits_pass} {
    eco_extract limits

    # Sign-off's extraction reads these detours up to a fifth slower than ours (1.035 ns on nets
    # that read under 0.85 ns here), so the nets are chosen against a tighter slew limit. At 0.75 ns
    # it picked 114 nets and their rerouting left a short. The session's limit is not written out.
    set_max_transition 0.8 [current_design]
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_limits_drv.rpt

    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    set limit_nets {}
    set report [open $::env(REPORTS_DIR)/5_4_eco_limits_drv.rpt]
    foreach line [split [read $report] \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "" || $pin eq "NULL" || [$pin net] eq "NULL" || [$pin net] eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $limit_nets} {
            continue
        }
        lappend limit_nets $net
    }
    close $report
    if {![llength $limit_nets]} {
        break
    }

    # Strongest cell of the driver's own family
    set resized {}
    foreach net $limit_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(sky130_fd_sc_hd__(inv|buf|clkbuf|clkinv))_([0-9]+)$} $master_name -> family kind size]} {
                continue
            }
            set strongest [$db findMaster ${family}_16]
            if {$size < 16 && $strongest ne "NULL"} {
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster $strongest
                $inst setDoNotTouch $kept
                lappend resized $inst
            }
        }
    }

    # Repeaters halfway to far loads where the driver is already the strongest, such as the
    # upper branches of the reset tree. Far loads close to each other share one.
    proc pin_center {iterm} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set far_distance [expr {400 * $dbu}]
    set group_distance [expr {200 * $dbu}]
    set repeaters {}
    foreach net $limit_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [$driver getInst] in $resized} {
            continue
        }
        lassign [pin_center $driver] driver_x driver_y
        set far {}
        foreach iterm $loads {
            lassign [pin_center $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
                lappend far $iterm
            }
        }
        while {[llength $far]} {
            lassign [pin_center [lindex $far 0]] seed_x seed_y
            set group {}
            set rest {}
            foreach iterm $far {
                lassign [pin_center $iterm] x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_distance} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set far $rest
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $group {
                lassign [pin_center $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set mid_x [expr {($driver_x + $sum_x / [llength $group]) / 2.0 / $dbu}]
            set mid_y [expr {($driver_y + $sum_y / [llength $group]) / 2.0 / $dbu}]
            set pins [lmap iterm $group { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
            set held [lmap inst [concat [list [$driver getInst]] [lmap iterm $group { $iterm getInst }]] {
                if {![$inst isDoNotTouch]} continue
                $inst setDoNotTouch 0
                set inst
            }]
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pins \
                -location [list $mid_x $mid_y] -buffer_name eco_repeater -net_name eco_repeater_net]
            foreach inst $held {
                $inst setDoNotTouch 1
            }
            $net setDoNotTouch $net_held
            if {[catch {$buffer getMaster}]} {
                set buffer [sta::sta_to_db_inst $buffer]
            }
            $buffer setPlacementStatus PLACED
            lappend repeaters $buffer
        }
    }
    set resized [concat $resized $repeaters]

    # Legalize the resized cells and the repeaters alone
    set movable [lmap inst $resized { $inst getName }]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets to route again: those over a limit and every net of a resized cell
    set reroute $limit_nets
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $reroute} {
                lappend reroute $net
            }
        }
    }

    global_route -start_incremental
    foreach net $reroute {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] > 1} {
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set bound [expr {round(1.3 * $span + 40)}]
            set_net_routing -max_length $bound [$net getName]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    utl::info FLW 921 "pass $limits_pass: [llength $limit_nets] nets over limits, [llength $resized] cells sized up or added ([llength $repeaters] repeaters), [llength $reroute] nets routed again"

    # The router stops early where its count of violations falls too slowly, and goes on from its
    # own wires when called again. Once it left one short between two rerouted nets, on which
    # extraction refused the layout.
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    proc eco_route {drc_report} {
        for {set call 1} {$call <= 3} {incr call} {
            detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                -droute_end_iter 64 -verbose 1 -output_drc $drc_report
            if {![file exists $drc_report] || [file size $drc_report] == 0} {
                return
            }
            utl::warn FLW 922 "ECO route call $call left violations; routing again"
        }
        error "ECO: detailed routing left violations after three calls ($drc_report)"
    }
    eco_route $drc_report
    if {[check_antennas] > 0} {
        repair_antennas -diode_only
        eco_route $drc_report
    }

}

# Constraint's own limit again for the reports after the ECO
set_max_transition 1.0 [current_design]
