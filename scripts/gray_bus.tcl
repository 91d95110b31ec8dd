# Gray pointer bus delay and spread of the lane FIFOs, for one mode and corner

source [file join [file dirname [info script]] layout_views.tcl]

set bit_limit 5.0
set spread_limit 1.0
set report_file [need_env REPORT]

# Lane count and pointer width from the RTL package
set package [open [need_file $project_dir/rtl/aisrx_pkg.sv]]
set package_text [read $package]
close $package
if {![regexp {localparam\s+int\s+LANES\s*=\s*([0-9]+)} $package_text -> lanes]
    || ![regexp {localparam\s+int\s+FIFO_PTR_BITS\s*=\s*([0-9]+)} $package_text -> gray_bits]} {
    puts "ERROR: LANES or FIFO_PTR_BITS not found in the RTL package"
    exit 2
}

read_layout
set mode [read_mode]
set parasitics [read_parasitics]
set tree [propagate_if_built]

# First stages in the ingress, grouped by synchronizer
set stages [dict create]
foreach cell [get_cells -hierarchical u_ingress*] {
    if {[regexp {^(u_ingress[./].*)[./]meta\[([0-9]+)\](\$\S*)?$} [get_full_name $cell] -> sync bit]} {
        dict lappend stages $sync [list $bit $cell]
    }
}

set rows {}
set failures {}
set found [dict create]

foreach sync [lsort -dictionary [dict keys $stages]] {
    set bits [lsort -integer -index 0 [dict get $stages $sync]]
    if {[llength $bits] < 2} {
        continue
    }

    set delays {}
    set launch_clocks {}
    set capture_clocks {}
    foreach entry $bits {
        lassign $entry bit cell
        set d_pin [get_pins -of_objects $cell -filter "name == D"]
        set path [find_timing_paths -to $d_pin -path_delay max]
        if {![llength $path]} {
            lappend failures "$sync bit $bit: no timed path into the first stage"
            lappend rows [list $sync $bit - - - - "no path"]
            continue
        }
        set launch [get_name [get_property $path startpoint_clock]]
        set capture [get_name [get_property $path endpoint_clock]]
        set start [get_full_name [get_property $path startpoint]]
        # Arrival counts from the launch clock edge; any launch latency the timer kept comes off
        set delay [expr {([$path data_arrival_time] - [$path source_clk_latency]) * 1e9}]
        lappend launch_clocks $launch
        lappend capture_clocks $capture
        lappend delays $delay
        set status [expr {$delay <= $bit_limit ? "ok" : "MISS"}]
        if {$status ne "ok"} {
            lappend failures [format "%s bit %d: %.3f ns over %.1f ns" $sync $bit $delay $bit_limit]
        }
        lappend rows [list $sync $bit $start $launch $capture [format %.3f $delay] $status]
    }

    set launch_clocks [lsort -unique $launch_clocks]
    set capture_clocks [lsort -unique $capture_clocks]
    if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1} {
        lappend failures "$sync: bits launched or captured by several clocks ($launch_clocks -> $capture_clocks)"
        continue
    }
    set key "$launch_clocks $capture_clocks"
    if {[dict exists $found $key]} {
        lappend failures "$sync: a second bus from $launch_clocks to $capture_clocks"
    }
    dict set found $key $sync

    if {[llength $bits] != $gray_bits} {
        lappend failures "$sync: [llength $bits] bits, $gray_bits expected"
    }
    if {[llength $delays] == [llength $bits]} {
        set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
        set status [expr {$spread <= $spread_limit ? "ok" : "MISS"}]
        if {$status ne "ok"} {
            lappend failures [format "%s: spread %.3f ns over %.1f ns" $sync $spread $spread_limit]
        }
        lappend rows [list $sync spread - $launch_clocks $capture_clocks [format %.3f $spread] $status]
    }
}

# Both directions of every lane
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach key [list "lane_clk$lane core_clk" "core_clk lane_clk$lane"] {
        if {![dict exists $found $key]} {
            lappend failures "no Gray bus from [lindex $key 0] to [lindex $key 1]"
        }
    }
}

# Table
set out [open $report_file w]
foreach channel [list stdout $out] {
    puts $channel "Gray pointer buses, mode $mode, corner $corner"
    puts $channel "layout [file tail $::env(DEF)], parasitics $parasitics, clocks [expr {$tree ? "propagated" : "ideal, no tree built"}]"
    puts $channel [format "limits: bit %.1f ns, spread %.1f ns" $bit_limit $spread_limit]
    puts $channel ""
    puts $channel [format "%-40s %-6s %-10s %-10s %9s  %s" synchronizer bit launch capture ns status]
    foreach row $rows {
        lassign $row sync bit start launch capture value status
        puts $channel [format "%-40s %-6s %-10s %-10s %9s  %s" $sync $bit $launch $capture $value $status]
    }
    puts $channel ""
    foreach failure $failures {
        puts $channel "FAIL: $failure"
    }
    puts $channel [format "gray-bus %s %s: %d buses, %d failures" $mode $corner [dict size $found] [llength $failures]]
}
close $out

exit [expr {[llength $failures] ? 1 : 0}]
