# Pin placement: lanes and test on the west edge, stream and APB on the east, core_clk on the south

source [file join [file dirname [info script]] outline.tcl]
set plan [outline::compute]
lassign [dict get $plan die] die_x1 die_y1 die_x2 die_y2

# Tracks: met3 runs east-west, met2 north-south. The flow sources this file inside a procedure,
# so what the procedures share lives in a namespace.
namespace eval pins {
    variable met3_offset 0.34
    variable met3_pitch 0.68
    variable met2_offset 0.23
    variable met2_pitch 0.46
}
set met3_pitch $pins::met3_pitch
set met2_offset $pins::met2_offset
set met2_pitch $pins::met2_pitch

# Ports of a bus in bit order, least significant first
proc pins::bus_ports {name} {
    set ports [get_ports -quiet "${name}\[*\]"]
    set bits {}
    foreach port $ports {
        regexp {\[([0-9]+)\]$} [get_name $port] -> bit
        lappend bits [list $bit [get_name $port]]
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# Places ports along a vertical edge from y upwards, pitch in met3 tracks; returns the next y
proc pins::place_column {ports x y tracks} {
    variable met3_offset
    variable met3_pitch
    set step [expr {$tracks * $met3_pitch}]
    foreach port $ports {
        set track [expr {round(($y - $met3_offset) / $met3_pitch)}]
        set snapped [expr {$met3_offset + $track * $met3_pitch}]
        place_pin -pin_name $port -layer met3 -location [list $x $snapped] -force_to_die_boundary
        set y [expr {$snapped + $step}]
    }
    return $y
}

# Lanes: west edge just north of the keep-out, lane 0 southmost, each clock and reset in the
# middle of its lane's data
set lane_pitch 6
set y [expr {$outline::keepout + 10.0}]
foreach lane {0 1 2 3} {
    set data [pins::bus_ports lane${lane}_data]
    set group [concat [lrange $data 0 5] lane_rst_n$lane lane_clk$lane [lrange $data 6 end] lane${lane}_flag]
    set y [pins::place_column $group $die_x1 $y $lane_pitch]
    set y [expr {$y + 20.0}]
}

# Test pins: west edge above the lanes
set y [expr {$y + 20.0}]
set test_ports [concat scan_en test_mode [pins::bus_ports scan_in] [pins::bus_ports scan_out]]
pins::place_column $test_ports $die_x1 $y 4

# Stream: east edge beside channel A, where the message store sits
lassign [dict get $plan channels A] channel_a_bottom channel_a_top
set stream_ports [concat [pins::bus_ports m_axis_tdata] m_axis_tvalid m_axis_tlast m_axis_tready]
set stream_span [expr {[llength $stream_ports] * 3 * $met3_pitch}]
set y [expr {($channel_a_bottom + $channel_a_top - $stream_span) / 2}]
pins::place_column $stream_ports $die_x2 $y 3

# APB: east edge beside the spine, which holds the APB slave; its clock and reset in the middle
lassign [dict get $plan channels spine] spine_bottom spine_top
set apb_inputs [concat apb_psel apb_penable apb_pwrite [pins::bus_ports apb_paddr] [pins::bus_ports apb_pwdata]]
set apb_outputs [concat [pins::bus_ports apb_prdata] apb_pready apb_pslverr]
set apb_ports [concat $apb_inputs apb_clk apb_rst_n $apb_outputs]
set apb_span [expr {[llength $apb_ports] * 2 * $met3_pitch}]
set y [expr {($spine_bottom + $spine_top - $apb_span) / 2}]
pins::place_column $apb_ports $die_x2 $y 2

# Core clock: south edge just east of the keep-out, its reset beside it
set x [expr {$outline::keepout + 20.0}]
foreach port {core_clk core_rst_n} {
    set track [expr {round(($x - $met2_offset) / $met2_pitch)}]
    place_pin -pin_name $port -layer met2 -location [list [expr {$met2_offset + $track * $met2_pitch}] $die_y1] \
        -force_to_die_boundary
    set x [expr {$x + 5.0}]
}

# Every port must have a place by now
set loose {}
foreach port [get_ports *] {
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [get_name $port]
    }
}
if {[llength $loose]} {
    error "pins.tcl: ports without a place: $loose"
}
