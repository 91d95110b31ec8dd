# Clock nets of a routed layout over the macros, coloured by routed minus estimated delay

# Run with -gui -exit: the highlights need the window, and exit codes given in it are lost, so
# every failure raises an error, which ends the session with code 1
foreach name {FLOW_HOME DEF COLORS PICTURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) :
    [file join [file dirname [info script]] .. build flow kit]}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set inputs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
    $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef $::env(DEF) $::env(COLORS)]
foreach path $inputs {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
foreach lef [lrange $inputs 0 2] {
    read_lef $lef
}
read_def $::env(DEF)
set picture [file normalize $::env(PICTURE)]

# Nets and deltas from the comparison's net_colors.tsv
set file [open $::env(COLORS)]
gets $file header
if {$header ne "net\tlevel\tdelta"} {
    error "$::env(COLORS) does not start with the net, level and delta columns"
}
set rows {}
while {[gets $file line] >= 0} {
    lappend rows [split $line \t]
}
close $file
if {![llength $rows]} {
    error "no nets in $::env(COLORS)"
}

# Bins of delay delta in ns: upper bound, highlight group, colour and legend. Nets under the first
# bound are left out, since at this size they would cover the others.
set bins {
    0.02 - gray    "under 0.02 ns, hidden"
    0.05 1 yellow  "0.02 to 0.05 ns"
    0.10 3 magenta "0.05 to 0.10 ns"
    1e9  4 red     "0.10 ns and over"
}
set worst_bound 0.10
set block [ord::get_db_block]
set counts [dict create]
set missing 0
set labels 0
foreach row $rows {
    lassign $row name level delta
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        # The database keeps the netlist's escapes before bus brackets
        set name [string map {[ \\[ ] \\]} $name]
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    foreach {bound group colour legend} $bins {
        if {$delta < $bound} {
            if {$group ne "-"} {
                gui::highlight_net $name $group
            }
            dict incr counts $bound
            break
        }
    }
    # The worst nets are named at their driver, since a line of one pixel is easily lost. Labels
    # step down so that drivers close together stay readable.
    if {$delta >= $worst_bound} {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set shift [expr {40 * $labels}]
        incr labels
        gui::add_label [expr {double($x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($y) / [$block getDbUnitsPerMicron] - $shift}] \
            [format "level %d +%.2f ns" $level $delta] center red 10
    }
}
if {$missing} {
    error "$missing nets of $::env(COLORS) are not in $::env(DEF)"
}

# Only macros and the highlighted clock nets
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan
        Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Level shifter}
        {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
        {Instances/Physical/Fill cell} Instances/Physical/Endcap Instances/Physical/Welltap
        {Instances/Physical/Tie high/low} Instances/Physical/Antenna Instances/Physical/Other} {
    lappend hidden -display_option [list $control false]
}

# Legend in a strip below the die, in um
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set y [expr {[$die yMin] / $dbu - 60}]
gui::add_label $x $y "[llength $rows] clock nets by routed minus estimated delay, [file tail $::env(DEF)]" \
    center white 11
set x_step [expr {([$die xMax] - [$die xMin]) / $dbu / 4.0}]
set x [expr {[$die xMin] / $dbu + $x_step / 2}]
foreach {bound group colour legend} $bins {
    gui::add_label $x [expr {$y - 90}] "$legend: [expr {[dict exists $counts $bound] ? [dict get $counts $bound] : 0}]" \
        center $colour 10
    set x [expr {$x + $x_step}]
}

# With the window offscreen, the first image of a session fails to be written and the view is
# fitted only after it, so one is drawn and dropped first
file mkdir [file dirname $picture]
file delete $picture
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu - 200}] [expr {[$die xMax] / $dbu}] \
    [expr {[$die yMax] / $dbu}]]
save_image -width 800 -area $area {*}$hidden $picture
gui::fit
save_image -width 800 -area $area {*}$hidden $picture
if {![file exists $picture]} {
    error "no image written to $picture"
}
puts "clock_picture: [llength $rows] nets into $picture; nets by delta bin (upper bound ns: count) $counts"
