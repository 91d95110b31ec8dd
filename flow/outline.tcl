# Die, core and SRAM rows from the floorplan rules. Plain Tcl, so make can run it with tclsh
# (tclsh flow/outline.tcl die|core|rows|cells) and the layout hooks can source it.

namespace eval outline {
    variable flow_dir [file dirname [file normalize [info script]]]

    # SRAM outline, read from the kit's LEF
    variable sram_master sky130_sram_2kbyte_1rw1r_32x512_8
    variable sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef

    # Rules
    variable aspect 1.5
    variable max_area_mm2 7.0
    variable utilization 0.55
    variable frozen_scale 1.14

    # Cell area comes from the synthesized netlist, read once per synthesis into this file
    variable synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : [file join $flow_dir .. build synth]}]
    variable area_file [file join $synth_dir cell_area.txt]
    variable cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

    # Growth from the netlist to the placed design. Placement repair and port buffers added 8.8% of
    # the synthesized cell area at the first placement (0.100 of 1.128 mm2), and the taps take
    # 1.8% of the rows (one tapvpwrvgnd_1 per 26 um of row).
    variable repair_growth 0.08
    variable tap_share 0.018
    variable column_gap 40.0
    variable east_margin 40.0
    variable channel_a 100.0
    variable spine 144.0
    variable channel_b 130.0
    variable core_margin 5.0
    variable keepout 350.0
    variable front_end_halo 20.0
    variable fence_density 0.5

    # SRAM top edges about 0.8 um above a multiple of 6.9 um routed best, so the channel widths
    # move by up to half a grid step to land them there
    variable top_grid 6.9
    variable top_offset 0.8

    # Manufacturing grid and site
    variable grid 0.005
    variable site_width 0.46
    variable row_height 2.72
}

proc outline::snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# The value nearest nominal that puts base + value on the top grid
proc outline::fit {base nominal} {
    variable top_grid
    variable top_offset
    set target [expr {$base + $nominal}]
    set shift [expr {fmod($top_offset - $target, $top_grid)}]
    if {$shift > $top_grid / 2} {
        set shift [expr {$shift - $top_grid}]
    } elseif {$shift < -$top_grid / 2} {
        set shift [expr {$shift + $top_grid}]
    }
    return [snap [expr {$nominal + $shift}] 0.01]
}

# Standard-cell area of the netlist in um2, SRAMs left out, with every flip-flop counted as the
# scan flip-flop that replaces it after the floorplan
proc outline::netlist_area {netlist} {
    variable cell_liberty
    set areas [dict create]
    set file [open $cell_liberty]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
            dict set areas $cell $area
            set cell ""
        }
    }
    close $file

    set counts [dict create]
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(sky130_fd_sc_hd__[a-z0-9_]+)\s+\S+\s*\(} $line -> master]} {
            dict incr counts $master
        }
    }
    close $file
    if {![dict size $counts]} {
        error "outline: no standard cells in $netlist"
    }

    set total 0.0
    set flops 0
    set scan_growth 0.0
    dict for {master count} $counts {
        if {![dict exists $areas $master]} {
            error "outline: $master is not in $cell_liberty"
        }
        set total [expr {$total + $count * [dict get $areas $master]}]
        if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> kind]} {
            set scan sky130_fd_sc_hd__s$kind
            if {![dict exists $areas $scan]} {
                error "outline: no scan flip-flop for $master"
            }
            set scan_growth [expr {$scan_growth + $count * ([dict get $areas $scan] - [dict get $areas $master])}]
            incr flops $count
        }
    }
    return [dict create cells [tcl::mathop::+ {*}[dict values $counts]] flops $flops \
        netlist_um2 $total scan_um2 $scan_growth]
}

# Cell area in mm2 from the area file, which 'tclsh flow/outline.tcl cells NETLIST' writes
proc outline::cell_area_mm2 {} {
    variable area_file
    if {![file readable $area_file]} {
        error "outline: no $area_file; synthesis writes it"
    }
    set file [open $area_file]
    set values [read $file]
    close $file
    return [expr {[dict get $values netlist_um2] / 1e6}]
}

proc outline::scan_area_mm2 {} {
    variable area_file
    set file [open $area_file]
    set values [read $file]
    close $file
    return [expr {[dict get $values scan_um2] / 1e6}]
}

proc outline::sram_size {} {
    variable sram_lef
    set file [open $sram_lef]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "outline: no SIZE in $sram_lef"
    }
    return [list $width $height]
}

# Returns a dict for channels scaled by the given factor: die, core (boxes in um), sram, rows
# (name orient y x_first instances), channels, and row_area (um2 of rows as the plan counts them)
proc outline::layout {scale} {
    variable aspect
    variable column_gap
    variable east_margin
    variable channel_a
    variable spine
    variable channel_b
    variable core_margin
    variable row_height
    variable site_width
    variable grid
    variable keepout
    variable front_end_halo
    variable top_grid
    variable top_offset

    lassign [sram_size] width height

    # Core margin on the row grid; it leaves room to reach port 1 pins on the die edges
    set margin [snap [expr {ceil($core_margin / $row_height) * $row_height}] 0.01]

    # Rows from the south edge up: Y2, channel A, X2, spine, Y1, channel B, X1
    set y2 $margin
    set a [fit [expr {$y2 + 2 * $height}] [expr {$scale * $channel_a}]]
    set x2 [expr {$y2 + $height + $a}]
    set s [fit [expr {$x2 + 2 * $height}] [expr {$scale * $spine}]]
    set y1 [expr {$x2 + $height + $s}]

    # The north row is flush with the core top, which the rows end on, so its top takes the row
    # boundary nearest the planned channel among those near the top grid
    set planned_top [expr {$y1 + 2 * $height + $scale * $channel_b}]
    set core_top ""
    set best ""
    set first_row [expr {int(floor(($planned_top - $margin) / $row_height)) - 4}]
    for {set row $first_row} {$row <= $first_row + 8} {incr row} {
        set top [snap [expr {$margin + $row * $row_height}] 0.01]
        set off [expr {fmod($top - $top_offset, $top_grid)}]
        set off [expr {min($off, $top_grid - $off)}]
        set cost [expr {10 * $off + abs($top - $planned_top) / $row_height}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set core_top $top
        }
    }
    set x1 [expr {$core_top - $height}]

    # Die height covers the stack and the margins; the width follows the aspect ratio, and what
    # it adds goes to the front end in the west
    set die_height [snap [expr {$core_top + $margin}] $grid]
    set die_width [snap [expr {$aspect * $die_height}] $site_width]

    # Rows end one east margin inside the core; the north rows hold 4 SRAMs, the south rows 3
    set core [list $margin $margin [expr {$die_width - $margin}] $core_top]
    set east_end [expr {[lindex $core 2] - $east_margin}]
    set north_x [snap [expr {$east_end - 4 * $width - 3 * $column_gap}] $grid]
    set south_x [snap [expr {$east_end - 3 * $width - 2 * $column_gap}] $grid]

    set rows [list \
        [list X1 R0 $x1 $north_x {u_hist0 u_hist1 u_hist2 u_hist3}] \
        [list Y1 MX $y1 $north_x {u_hist4 u_hist5 u_hist6 u_hist7}] \
        [list X2 R0 $x2 $south_x {u_coef0 u_coef1 u_fftbuf}] \
        [list Y2 MX $y2 $south_x {u_coef2 u_coef3 u_msgbuf}]]

    # Rows as the plan counts them: core less SRAMs, their gaps and east margin, the halos facing
    # the front end and the keep-out
    set core_area [expr {($die_width - 2 * $margin) * ($core_top - $margin)}]
    set sram_area [expr {14 * $width * $height}]
    set gap_area [expr {(2 * 4 + 2 * 3) * $column_gap * $height}]
    set halo_area [expr {4 * $front_end_halo * $height}]
    set keepout_area [expr {($keepout - $margin) ** 2}]
    set row_area [expr {$core_area - $sram_area - $gap_area - $halo_area - $keepout_area}]

    return [dict create \
        die [list 0 0 $die_width $die_height] \
        core $core \
        sram [list $width $height] \
        rows $rows \
        row_area $row_area \
        channels [dict create A [list [expr {$y2 + $height}] $x2] \
                              spine [list [expr {$x2 + $height}] $y1] \
                              B [list [expr {$y1 + $height}] $x1]]]
}

# The outline was frozen at RTL freeze as the smallest layout whose rows held the cells at the
# planned utilization (channel scale 1.14, 3,166.18 x 2,110.72 um). The netlist must still fit
# its rows at that utilization.
proc outline::compute {} {
    variable max_area_mm2
    variable utilization
    variable repair_growth
    variable tap_share
    variable frozen_scale

    set cell_area_mm2 [expr {[cell_area_mm2] * (1 + $repair_growth) + [scan_area_mm2]}]
    set needed [expr {$cell_area_mm2 * 1e6 / ($utilization - $tap_share)}]
    set plan [layout $frozen_scale]
    if {[dict get $plan row_area] < $needed} {
        error [format "outline: %.2f mm2 of cells need %.3f mm2 of rows at %.0f%%, and the frozen outline has %.3f" \
            $cell_area_mm2 [expr {$needed / 1e6}] [expr {100 * $utilization}] [expr {[dict get $plan row_area] / 1e6}]]
    }
    lassign [dict get $plan die] x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1) / 1e6}]
    if {$area > $max_area_mm2} {
        error [format "outline: die %.3f mm2 exceeds %.1f mm2" $area $max_area_mm2]
    }
    return $plan
}

# Region of a point: a logic channel between SRAM rows (A, spine, B), the front end south of the
# spine and west of the south rows, or the strip west of the north rows. A point inside an SRAM
# row, such as a column gap, belongs to the nearer channel.
proc outline::region {plan x y} {
    lassign [dict get $plan channels A] a_bottom a_top
    lassign [dict get $plan channels spine] spine_bottom spine_top
    lassign [dict get $plan channels B] b_bottom b_top
    set north_x [lindex [lindex [dict get $plan rows] 0] 3]
    set south_x [lindex [lindex [dict get $plan rows] 2] 3]
    if {$x < $south_x && $y < $spine_bottom} {
        return front
    }
    foreach {name bottom top} [list A $a_bottom $a_top spine $spine_bottom $spine_top B $b_bottom $b_top] {
        if {$y >= $bottom && $y <= $top} {
            return $name
        }
    }
    if {$x < $north_x} {
        return strip
    }
    set nearest ""
    foreach {name bottom top} [list A $a_bottom $a_top spine $spine_bottom $spine_top B $b_bottom $b_top] {
        set distance [expr {$y < $bottom ? $bottom - $y : $y - $top}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    return $nearest
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[lindex $argv 0] eq "cells"} {
        puts [outline::netlist_area [lindex $argv 1]]
        exit 0
    }
    set plan [outline::compute]
    switch -- [lindex $argv 0] {
        die { puts [dict get $plan die] }
        core { puts [dict get $plan core] }
        default { puts $plan }
    }
}
