# Clock skew, insertion delay and clock-pin slew of every clock tree, for one mode and corner

source [file join [file dirname [info script]] layout_views.tcl]

# Targets by clock: skew and insertion in ns, "-" where none is set
set targets {
    core_clk  {0.6 4.5}
    lane_clk0 {0.5 3.5}
    lane_clk1 {0.5 3.5}
    lane_clk2 {0.5 3.5}
    lane_clk3 {0.5 3.5}
    apb_clk   {0.8 -}
}
set report_file [need_env REPORT]

read_layout
set mode [read_mode]
set parasitics [read_parasitics]
set tree [clock_tree_built]
# Without a tree the clocks are still propagated, so that an unbuilt tree reads as a miss
set_propagated_clock [all_clocks]

# Clock-path slew limits, as the constraints set them with set_max_transition -clock_path
set slew_limits [dict create]
foreach sdc [glob -nocomplain $project_dir/constraints/*.sdc] {
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
            continue
        }
        if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
            puts "ERROR: [file tail $sdc]: cannot read the limit in: $line"
            exit 2
        }
        set named [expr {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names] ? $names : "*"}]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach pattern $named {
                if {[string match $pattern $name]} {
                    dict set slew_limits $name $value
                }
            }
        }
    }
}

# Walks a clock from its source through buffers, inverters and clock gates. Register and macro
# clock pins are the sinks. Returns the sink pins, each with the number of clock gates above it,
# and every pin of the tree.
proc walk_tree {clock} {
    set clock_name [get_name $clock]
    set sinks {}
    set tree_pins {}
    set stray {}
    set seen [dict create]
    set frontier {}
    foreach source [get_property $clock sources] {
        lappend frontier [list $source 0]
        lappend tree_pins $source
    }
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry driver gates
        foreach load [net_loads $driver] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {$clock_name ni [lmap c [get_property $load clocks] { get_name $c }]} {
                continue
            }
            lappend tree_pins $load
            if {[get_property $load is_register_clock]} {
                lappend sinks [list $load $gates]
                continue
            }
            set cell [get_cells -of_objects $load]
            set master [get_lib_cells -of_objects $cell]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} {
                # Antenna diodes load the net and drive nothing
                continue
            }
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                set next $gates
            } elseif {[regexp {clkp_[0-9]+$|__dlclkp|__sdlclkp} [get_name $master]]} {
                set next [expr {$gates + 1}]
            } else {
                # A clock that reaches a data pin or passes other logic
                lappend stray $load
                continue
            }
            foreach output $outputs {
                lappend tree_pins $output
                lappend frontier [list $output $next]
            }
        }
    }
    return [list $sinks $tree_pins $stray]
}

proc ns {value} {
    return [format %.3f $value]
}

set rows {}
set failures {}
set slew_notes {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [walk_tree $clock] sinks tree_pins stray

    # Every register clock pin that the timer finds this clock at must be a sink of the walk.
    # The SRAMs' second port is tied off, so its clock pin carries no clock and is left out.
    set sink_names [dict create]
    foreach entry $sinks {
        dict set sink_names [get_full_name [lindex $entry 0]] 1
    }
    set unreached 0
    foreach pin [all_registers -clock $name -clock_pins] {
        if {$name ni [lmap c [get_property $pin clocks] { get_name $c }]} {
            continue
        }
        if {![dict exists $sink_names [get_full_name $pin]]} {
            incr unreached
        }
    }
    if {$unreached} {
        lappend failures "$name: $unreached register clock pins not reached through buffers and clock gates"
    }
    foreach pin $stray {
        lappend failures "$name: reaches [get_full_name $pin], which is neither a clock pin nor a tree cell"
    }
    if {![llength $sinks]} {
        lappend failures "$name: no sinks"
        continue
    }

    # Latest arrival at each sink, on the edge that clocks it
    set flops 0
    set gated 0
    set macros 0
    set latencies {}
    set worst_sink ""
    set worst_latency -1e9
    set best_sink ""
    set best_latency 1e9
    foreach entry $sinks {
        lassign $entry pin gates
        set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $master is_memory]} {
            incr macros
        } elseif {$gates} {
            incr gated
        } else {
            incr flops
        }
        set edge [expr {[get_name $pin] eq "CLK_N" ? "fall" : "rise"}]
        set latency [get_property $pin arrival_max_$edge]
        if {![string is double -strict $latency]} {
            lappend failures "$name: no arrival at [get_full_name $pin]"
            continue
        }
        lappend latencies $latency
        if {$latency > $worst_latency} {
            set worst_latency $latency
            set worst_sink [get_full_name $pin]
        }
        if {$latency < $best_latency} {
            set best_latency $latency
            set best_sink [get_full_name $pin]
        }
    }
    if {![llength $latencies]} {
        continue
    }
    set skew [expr {$worst_latency - $best_latency}]

    # Slew at every pin of the tree, sinks included
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin $tree_pins {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew] && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
        }
    }

    set skew_target -
    set insertion_target -
    if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] skew_target insertion_target
    }
    set status ok
    if {$skew_target ne "-" && $skew > $skew_target} {
        set status MISS
        lappend failures "$name: skew [ns $skew] ns over $skew_target ns, from $best_sink to $worst_sink"
    }
    if {$insertion_target ne "-" && $worst_latency > $insertion_target} {
        set status MISS
        lappend failures "$name: insertion [ns $worst_latency] ns over $insertion_target ns at $worst_sink"
    }
    set slew_limit -
    if {[dict exists $slew_limits $name]} {
        set slew_limit [dict get $slew_limits $name]
        if {$worst_slew > $slew_limit} {
            set status MISS
            lappend failures "$name: clock slew [ns $worst_slew] ns over $slew_limit ns at $worst_slew_pin"
        }
    }
    lappend slew_notes "$name: [ns $worst_slew] ns at $worst_slew_pin"
    lappend rows [list $name $flops $gated $macros [llength $tree_pins] [ns $best_latency] [ns $worst_latency] \
        [ns $skew] $skew_target $insertion_target [ns $worst_slew] $slew_limit $status]
}

set out [open $report_file w]
foreach channel [list stdout $out] {
    puts $channel "Clock trees, mode $mode, corner $corner"
    puts $channel "layout [file tail $::env(DEF)], parasitics $parasitics, clock tree [expr {$tree ? "built" : "not built"}]"
    puts $channel "latency and slew are late values with the constraints' derates; skew is the spread of sink latencies"
    if {![dict size $slew_limits]} {
        puts $channel "the constraints set no clock-path slew limit, so slew is reported only"
    }
    puts $channel ""
    set format "%-10s %6s %6s %6s %7s %8s %8s %7s %7s %7s %8s %7s  %s"
    puts $channel [format $format clock flops gated macros pins min_ns max_ns skew_ns target insert slew_ns limit status]
    foreach row $rows {
        puts $channel [format $format {*}$row]
    }
    puts $channel ""
    puts $channel "worst clock-pin slew"
    foreach note $slew_notes {
        puts $channel "  $note"
    }
    puts $channel ""
    foreach failure $failures {
        puts $channel "FAIL: $failure"
    }
    puts $channel [format "clock-report %s %s: %d clocks, %d failures" $mode $corner [llength $rows] [llength $failures]]
}
close $out

exit [expr {[llength $failures] ? 1 : 0}]
