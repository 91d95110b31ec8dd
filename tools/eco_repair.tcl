# Repair on routed wires for flow/eco.tcl, with laypnr's own commands

# The tree is left as routed. repair_clock_tree undid both its rounds on one layout, and on
# another it put clkinv_8 in place of clkinv_16 at the top of core_clk's tree and added 0.5 ns
# of insertion.

# Setup, hold and the limits: it extracts, repairs, routes the changes and undoes rounds that lose.
# Extra rounds and rounds for any gain (-more_rounds -all_gains) gained 0.19 ns on one layout,
# but on the next their rerouting of late nets on faster layers broke a scan input path and
# SRAM pin slews (2.0 ns at ss), so they are not used.
# Its own extractions take one rules file for both scenes: the maximum-RC one, which times
# setup as the sign-off does, with a hold margin for the fast scene's lighter wires.
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin 0.05 \
    -extract_args [list -ext_model_file [dict get $::eco_rules slow]]

# Nets over the slew or load limits on extracted wires. The repairs above time these nets on
# estimates, which take the straight way past an SRAM, while the router goes round it through
# a crowded column gap, so they see almost none of them. Their drivers are sized up in place,
# and the nets are routed again first in line with a bound on their length.
# Three passes: a driver sized up in one pass gets repeaters in the next, where its net still
# reads over the limit.
for {set limits_pass 1} {$limits_pass <= 3} {incr limits_pass} {
    eco_extract limits

    # The nets are chosen against a slew limit 10% under the constraint's, for what the
    # rerouting of a changed net may add. At 0.75 ns, on the platform's nominal extraction, it
    # picked 114 nets and their rerouting left a short. The session's limit is not written out.
    set_max_transition 0.9 [current_design]
    # Nets behind test_mode are constant here but held to the limits by the sign-off
    unset_case_analysis [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_limits_drv.rpt
    set_case_analysis 0 [get_ports test_mode]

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

    # Cells on paths under the setup margin: a stage slower than 0.3 ns takes the next size of
    # its family. The repair above judges its rounds on its own extraction, which read the worst
    # path 0.06 to 0.37 ns slower than the sign-off's, and it undid every round on one layout.
    set setup_cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::eco_setup_margin] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && $arrival - $previous > 0.3 && [get_property $pin direction] eq "output"
                    && ![get_property $pin is_port]} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst ni $setup_cells} {
                    lappend setup_cells $inst
                }
            }
            set previous $arrival
        }
    }
    if {![llength $limit_nets] && ![llength $setup_cells]} {
        break
    }

    # Strongest cell of the driver's own family, logic gates too (a laypnr remap cell, an
    # a22oi_1, drove a clkinv_16 at 1.43 ns). Flip-flops and clock gates keep their size.
    set resized {}
    foreach net $limit_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(sky130_fd_sc_hd__([a-z0-9]+))_([0-9]+)$} $master_name -> family kind size]
                    || [regexp {^(s?df|s?edf|dl|sdl|conb|diode|dly|clkdly)} $kind]} {
                continue
            }
            set strongest NULL
            foreach candidate {16 12 8 6 4 3 2} {
                if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
                    set strongest [$db findMaster ${family}_$candidate]
                    break
                }
            }
            if {$strongest ne "NULL"} {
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
    # Each slow stage tries the larger sizes of its family on the extracted wires and keeps the
    # one that gains most in total and worst setup slack without taking hold under 0.05 ns. A
    # blind step up lost 0.5 ns on one layout, since fa_4 is slower from its carry than fa_1.
    set stepped 0
    foreach inst $setup_cells {
        if {$inst in $resized} {
            continue
        }
        set master [$inst getMaster]
        if {![regexp {^(sky130_fd_sc_hd__([a-z0-9]+))_([0-9]+)$} [$master getName] -> family kind size]
                || [regexp {^(s?df|s?edf|dl|sdl|conb|diode|dly|clkdly)} $kind] || [$inst isDoNotTouch]} {
            continue
        }
        set best $master
        set best_tns [total_negative_slack -max]
        set best_wns [worst_slack -max]
        set hold_floor [expr {min([worst_slack -min], 0.05)}]
        foreach candidate {2 3 4 6 8 12 16} {
            set other [$db findMaster ${family}_$candidate]
            if {$candidate <= $size || $other eq "NULL"} {
                continue
            }
            $inst swapMaster $other
            set tns [total_negative_slack -max]
            set wns [worst_slack -max]
            if {[worst_slack -min] >= $hold_floor
                    && ($tns > $best_tns + 1e-4 || ($tns > $best_tns - 1e-4 && $wns > $best_wns + 1e-4))} {
                set best $other
                set best_tns $tns
                set best_wns $wns
            }
        }
        $inst swapMaster $best
        if {$best ne $master} {
            lappend resized $inst
            incr stepped
        }
    }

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
    utl::info FLW 921 "pass $limits_pass: [llength $limit_nets] nets over limits, [llength $setup_cells] slow stages on setup paths, [llength $resized] cells sized up or added ([llength $repeaters] repeaters, $stepped a size up for setup), [llength $reroute] nets routed again"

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
