# Clock network of one clock, net by net, with late arrivals and slews for clock_compare.py

source [file join [file dirname [info script]] layout_views.tcl]

set clock_name [env_or CLOCK core_clk]
set root_cell_name [env_or CLOCK_ROOT core_clk_hub_0]
set dump_file [need_env DUMP]

# Layout: a database of the router's own, or a DEF
if {[env_or ODB ""] ne ""} {
    read_liberty [need_file $cell_lib_dir/$corner_lib($corner)]
    read_liberty [need_file $kit_dir/$sram.lib]
    read_db [need_file $::env(ODB)]
    set layout_file $::env(ODB)
} else {
    read_layout
    set layout_file $::env(DEF)
}

# Constraints: the stage's own SDC, or a mode of the project's constraints
if {[env_or SDC ""] ne ""} {
    read_sdc [need_file $::env(SDC)]
    set constraints [file tail $::env(SDC)]
} else {
    set constraints [read_mode].sdc
}

# Parasitics: extracted, or estimated from placement with the flow's RC
set clock_cap_per_um 0
set clock_res_per_um 0
if {[env_or SPEF ""] ne ""} {
    read_spef [need_file $::env(SPEF)]
    set parasitics "extracted [file tail $::env(SPEF)]"
} elseif {[env_or RC_FILE ""] ne ""} {
    # Only one corner is loaded here, so the lines of the RC file's other corners are dropped
    # and the corner option is taken off the rest.
    set rc_corner [env_or RC_CORNER slow]
    set file [open [need_file $::env(RC_FILE)]]
    set rc_lines 0
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
            continue
        }
        if {[regexp -- {-corner\s+(\S+)} $line -> line_corner]} {
            if {$line_corner ne $rc_corner} {
                continue
            }
            regsub -- {-corner\s+\S+\s*} $line {} line
        }
        eval $line
        incr rc_lines
        if {[regexp -- {^\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> res cap]} {
            set clock_res_per_um $res
            set clock_cap_per_um $cap
        }
    }
    close $file
    if {!$rc_lines || $clock_cap_per_um == 0} {
        puts "ERROR: no clock wire RC for corner $rc_corner in $::env(RC_FILE)"
        exit 2
    }
    if {[env_or PARASITICS_OUT ""] ne ""} {
        file mkdir [file dirname $::env(PARASITICS_OUT)]
        estimate_parasitics -placement -spef_file $::env(PARASITICS_OUT)
    } else {
        estimate_parasitics -placement
    }
    set parasitics "estimated from placement, [file tail $::env(RC_FILE)] corner $rc_corner"
} else {
    puts "ERROR: set SPEF, or RC_FILE for placement estimates"
    exit 2
}
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
    puts "ERROR: no clock $clock_name in $constraints"
    exit 2
}
set root_cell [get_cells -quiet $root_cell_name]
if {![llength $root_cell]} {
    puts "ERROR: no root cell $root_cell_name in [file tail $layout_file]"
    exit 2
}

proc location {cell} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

proc pin_point {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        set box [[[ord::get_db_block] findBTerm $name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Late arrival and slew of the transition that a rising clock at the source makes at this pin
proc timing {pin inverted} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    set values {}
    foreach property [list arrival_max_$edge slew_max_$edge] {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            puts "ERROR: no $property at [get_full_name $pin]"
            exit 1
        }
        lappend values [format %.4f $value]
    }
    return $values
}

# One of the timers runs the report at the top level and sets its variable there, so both are
# global
proc net_caps {net} {
    set ::report_net_name [get_full_name $net]
    uplevel #0 { with_output_to_variable ::report_net_text { report_net -digits 5 $::report_net_name } }
    set text $::report_net_text
    set pin_cap ""
    set wire_cap ""
    foreach line [split $text \n] {
        regexp {^\s*Pin capacitance:\s+(?:[0-9.eE+-]+-)?([0-9.eE+-]+)} $line -> pin_cap
        regexp {^\s*Wire capacitance:\s+(?:[0-9.eE+-]+-)?([0-9.eE+-]+)} $line -> wire_cap
    }
    if {$pin_cap eq "" || $wire_cap eq ""} {
        puts "ERROR: cannot read the capacitance of [get_full_name $net] from report_net"
        exit 1
    }
    return [list $pin_cap $wire_cap]
}

# Walk from the clock source through buffers, inverters and clock gates, as the clock report
# does. Each entry is a driver pin with the arrival at its cell's input, its depth, inversion,
# gates above and cells since the nearest gate.
set frontier {}
foreach source [get_property $clock sources] {
    # Arrivals asked for before the timing graph exists crashed one of the timers, so a clock
    # query on the source builds the graph first
    get_property $source clocks
    lappend frontier [list $source - 0 0 0 -1]
}
set net_rows {}
set load_rows {}
set root_depth ""
set seen [dict create]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry driver input in_arrival depth inverted gates below_gate
    set loads [net_loads $driver]
    set driver_name [get_full_name $driver]
    if {[string first / $driver_name] < 0} {
        set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $driver_name] getNet] getName]]
        set master port
    } else {
        set net [get_nets -of_objects $driver]
        set driver_cell [get_cells -of_objects $driver]
        set master [get_name [get_lib_cells -of_objects $driver_cell]]
        if {[get_full_name $driver_cell] eq $root_cell_name} {
            set root_depth $depth
        }
    }
    lassign [timing $driver $inverted] out_arrival out_slew
    if {$input eq "-"} {
        set in_arrival $out_arrival
    }
    set fanout 0
    set diodes 0
    set latest_arrival -1e9
    set earliest_arrival 1e9
    set worst_slew 0
    set latest_load ""
    lassign [pin_point $driver] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach load $loads {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
            continue
        }
        dict set seen $load_name 1
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $cell]
        set cell_master [get_name $lib_cell]
        lassign [location $cell] x y
        lassign [pin_point $load] pin_x pin_y
        set x_min [expr {min($x_min, $pin_x)}]
        set x_max [expr {max($x_max, $pin_x)}]
        set y_min [expr {min($y_min, $pin_y)}]
        set y_max [expr {max($y_max, $pin_y)}]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {![llength $outputs]} {
            incr diodes
            lappend load_rows [list LOAD $driver_name $load_name diode $cell_master - - $x $y - -]
            continue
        }
        incr fanout
        if {$clock_name ni [lmap c [get_property $load clocks] { get_name $c }]} {
            lappend load_rows [list LOAD $driver_name $load_name other $cell_master - - $x $y - -]
            continue
        }
        lassign [timing $load $inverted] arrival slew
        if {$arrival > $latest_arrival} {
            set latest_arrival $arrival
            set latest_load $load_name
        }
        set earliest_arrival [expr {min($earliest_arrival, $arrival)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {[get_property $load is_register_clock]} {
            lappend load_rows [list LOAD $driver_name $load_name sink $cell_master $arrival $slew $x $y $gates $below_gate]
            continue
        }
        set next_inverted $inverted
        set next_gates $gates
        set next_below [expr {$below_gate < 0 ? -1 : $below_gate + 1}]
        if {[get_property $lib_cell is_inverter]} {
            set next_inverted [expr {!$inverted}]
        } elseif {[regexp {clkp_[0-9]+$|__dlclkp|__sdlclkp} $cell_master]} {
            incr next_gates
            set next_below 0
        } elseif {![get_property $lib_cell is_buffer]} {
            lappend load_rows [list LOAD $driver_name $load_name other $cell_master $arrival $slew $x $y - -]
            continue
        }
        # Cells with an open output (antenna repair puts some on clock nets) only load the net
        set driven [lmap output $outputs {
            expr {[[sta::sta_to_db_pin $output] getNet] ne "NULL" ? $output : [continue]}
        }]
        if {![llength $driven]} {
            lappend load_rows [list LOAD $driver_name $load_name open $cell_master $arrival $slew $x $y - -]
            continue
        }
        lappend load_rows [list LOAD $driver_name $load_name cell $cell_master $arrival $slew $x $y $gates $below_gate]
        foreach output $driven {
            lappend frontier [list $output $load_name $arrival [expr {$depth + 1}] $next_inverted $next_gates \
                $next_below]
        }
    }
    if {$latest_load eq ""} {
        set latest_arrival -
        set earliest_arrival -
        set worst_slew -
    }
    lassign [net_caps $net] pin_cap wire_cap
    set rule [[sta::sta_to_db_net $net] getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set pin_box [lmap value [list $x_min $y_min $x_max $y_max] { format %.1f $value }]
    lappend net_rows [list $depth [get_full_name $net] $driver_name $master $input $fanout $diodes \
        $in_arrival $out_arrival $out_slew $latest_arrival $earliest_arrival $worst_slew $latest_load \
        $pin_cap $wire_cap {*}$pin_box $rule_name $inverted]
}
if {$root_depth eq ""} {
    puts "ERROR: the walk from $clock_name never reached $root_cell_name"
    exit 1
}

# Levels count cells below the root, so the root's net is level 0 and the trunk is negative
file mkdir [file dirname $dump_file]
set out [open $dump_file.new w]
puts $out "HEAD\tlayout\t[file normalize $layout_file]"
puts $out "HEAD\tconstraints\t$constraints"
puts $out "HEAD\tparasitics\t$parasitics"
puts $out "HEAD\tcorner\t$corner"
puts $out "HEAD\tclock\t$clock_name"
puts $out "HEAD\troot\t$root_cell_name"
puts $out "HEAD\tclock_cap_per_um\t$clock_cap_per_um"
puts $out "HEAD\tclock_res_per_um\t$clock_res_per_um"
puts $out [join {NET level net driver master input fanout diodes in_arrival out_arrival out_slew \
    latest_arrival earliest_arrival worst_slew latest_load pin_cap wire_cap x_min y_min x_max y_max \
    rule inverted} \t]
foreach row $net_rows {
    puts $out [join [list NET [expr {[lindex $row 0] - $root_depth}] {*}[lrange $row 1 end]] \t]
}
puts $out [join {LOAD driver pin kind master arrival slew x y gates below_gate} \t]
foreach row $load_rows {
    puts $out [join $row \t]
}

# Macro outlines, for nets that cross an SRAM row
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [join [list MACRO [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.1f [expr {double($value) / $dbu}]
        }]] \t]
    }
}
set sinks [llength [lsearch -all -index 3 $load_rows sink]]
puts $out "END\t[llength $net_rows] nets\t$sinks sinks"
close $out
file rename -force $dump_file.new $dump_file
puts "clock_compare: $clock_name, [llength $net_rows] nets, $sinks sinks, [file tail $layout_file], $parasitics, into $dump_file"
