# Floorplan and scan check on the placed design and the flow settings.
# openroad -exit -no_init scripts/check_floorplan.tcl, with DEF (the placed DEF) and optionally
# KIT_DIR (run-time SRAM views) and FLOW_CONFIG in the environment. Exits 1 on any failure.

set def $::env(DEF)
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/flow/kit"}]
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Utilization band around the 55% target. Clock tree, hold buffers and repair add 7 to 10 points
# after placement, and rows much fuller than 65% at the end route badly on met1 to met4, so the
# placed design must stay at or below 58%. Below 50% the die is larger than the cells need.
set util_low 50.0
set util_high 58.0

set keepout_size 350.0
set channel_min 90.0
set pin_near_clock 10.0

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "pass: $message"
}

foreach file [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
                  $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef $def $config] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x1 die_y1 die_x2 die_y2
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x1 core_y1 core_x2 core_y2
puts [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $core_x1 $core_y1 $core_x2 $core_y2]

# Flow settings
set settings [dict create]
set file [open $config]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z_]+)\s*\??:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# Routing layers: signals on met1 to met4, met5 for power only
foreach {name expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    if {![dict exists $settings $name]} {
        fail "flow settings: $name is not set in $config"
    } elseif {[dict get $settings $name] ne $expected} {
        fail "flow settings: $name is [dict get $settings $name], not $expected"
    } else {
        pass "flow settings: $name = $expected"
    }
}
set keepout [list [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}] \
    [expr {round(($die_x1 + $keepout_size) * $dbu)}] [expr {round(($die_y1 + $keepout_size) * $dbu)}]]
lassign $keepout kx1 ky1 kx2 ky2
set signal_on_met5 0
set power_on_met5 0
set routed_nets 0
set wires_in_keepout {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                if {$supply} { incr power_on_met5 } else { incr signal_on_met5 }
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        incr routed_nets
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM
                && $opcode != $odb::dbWireDecoder_RULE && [[$decoder getLayer] getName] eq "met5"} {
                incr signal_on_met5
            }
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
                    lappend wires_in_keepout [$net getName]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 4} {
                fail "routing layers: port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$signal_on_met5} {
    fail "routing layers: $signal_on_met5 signal shapes on met5"
} elseif {!$power_on_met5} {
    fail "routing layers: no supply straps on met5"
} else {
    pass "routing layers: met5 carries only supply ($power_on_met5 shapes)"
}

# Keep-out: placement blockage, a routing blockage on every routing layer (before routing) or
# no signal wire in it (after), no cell and no row
proc covers {box x1 y1 x2 y2} {
    expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}
}
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $kx1 $ky1 $kx2 $ky2]} {
        set placement_blocked 1
    }
}
if {$placement_blocked} {
    pass "keep-out: placement blockage covers the 350 um square"
} else {
    fail "keep-out: no hard placement blockage covers the 350 um square"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $kx1 $ky1 $kx2 $ky2]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
# The routed DEF keeps no routing blockages, so there the wires themselves are checked. Corners
# of straight wires suffice, since the keep-out sits in the die corner.
if {$routed_nets} {
    set wires_in_keepout [lsort -unique $wires_in_keepout]
    if {[llength $wires_in_keepout]} {
        fail "keep-out: [llength $wires_in_keepout] signal nets are routed in it, such as [lindex $wires_in_keepout 0]"
    } else {
        pass "keep-out: no signal wire among $routed_nets routed nets enters it"
    }
} else {
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] > 0 && [$layer getName] ni $blocked_layers} {
            fail "keep-out: no routing blockage on [$layer getName]"
        }
    }
    if {"li1" ni $blocked_layers} {
        fail "keep-out: no routing blockage on li1"
    }
}
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
        lappend inside [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
        lappend inside "row [$row getName]"
    }
}
if {[llength $inside]} {
    fail "keep-out: [llength $inside] cells or rows inside, such as [lrange $inside 0 4]"
} else {
    pass "keep-out: no cell or row inside; blocked layers $blocked_layers"
}

# Macros: rows facing channels, port 0 (south face in R0, north face in MX) on a channel
set expected_orient {
    u_hist0 R0 u_hist1 R0 u_hist2 R0 u_hist3 R0
    u_hist4 MX u_hist5 MX u_hist6 MX u_hist7 MX
    u_coef0 R0 u_coef1 R0 u_fftbuf R0
    u_coef2 MX u_coef3 MX u_msgbuf MX
}
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        if {[regexp {(?:^|\.)(u_[a-z]+[0-9]*)\.u_macro$} [$inst getName] -> role]} {
            dict set macros $role $inst
        } else {
            fail "macros: [$inst getName] has no SRAM role in its name"
        }
    }
}
foreach {role orient} $expected_orient {
    if {![dict exists $macros $role]} {
        fail "macros: no macro $role"
        continue
    }
    set inst [dict get $macros $role]
    if {[$inst getOrient] ne $orient} {
        fail "macros: $role is [$inst getOrient], not $orient"
        continue
    }
    set box [$inst getBBox]
    if {$orient eq "R0"} {
        set face_y [$box yMin]
        set channel [list [$box xMin] [expr {$face_y - round($channel_min * $dbu)}] [$box xMax] $face_y]
    } else {
        set face_y [$box yMax]
        set channel [list [$box xMin] $face_y [$box xMax] [expr {$face_y + round($channel_min * $dbu)}]]
    }
    lassign $channel x1 y1 x2 y2
    set blocked [expr {$y1 < [$core yMin] || $y2 > [$core yMax]}]
    dict for {other other_inst} $macros {
        if {$other ne $role && [overlaps [$other_inst getBBox] $x1 $y1 $x2 $y2]} {
            set blocked 1
        }
    }
    if {$blocked} {
        fail "macros: the port 0 face of $role has no channel of $channel_min um"
    }
}
foreach {role edge} {u_hist0 top u_hist3 top u_coef2 bottom u_msgbuf bottom} {
    if {![dict exists $macros $role]} continue
    set box [[dict get $macros $role] getBBox]
    set gap [expr {$edge eq "top" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
    if {abs($gap) > 1.0} {
        fail [format "macros: %s is %.2f um from the core's %s edge" $role $gap $edge]
    }
}
if {[dict size $macros] == 14} {
    pass "macros: 14 SRAMs checked for orientation, channels and flush rows"
} else {
    fail "macros: [dict size $macros] SRAMs, not 14"
}

# Pin sides
proc pin_place {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc edge_of {name} {
    global die_x1 die_y1 die_x2 die_y2
    lassign [pin_place $name] x y
    if {$x eq ""} { return none }
    if {abs($x - $die_x1) < 1.0} { return west }
    if {abs($x - $die_x2) < 1.0} { return east }
    if {abs($y - $die_y1) < 1.0} { return south }
    if {abs($y - $die_y2) < 1.0} { return north }
    return inside
}
proc ports_like {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
proc y_span {names} {
    set ys [lmap name $names { lindex [pin_place $name] 1 }]
    return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
proc expect_edge {names edge what} {
    set wrong {}
    foreach name $names {
        if {[edge_of $name] ne $edge} {
            lappend wrong "$name ([edge_of $name])"
        }
    }
    if {[llength $wrong]} {
        fail "pins: $what not on the $edge edge: [lrange $wrong 0 5]"
        return 0
    }
    return 1
}

set lane_top 0.0
set previous_top [expr {$die_y1 + $keepout_size}]
foreach lane {0 1 2 3} {
    set group [concat [ports_like "lane${lane}_data*"] lane${lane}_flag lane_clk$lane lane_rst_n$lane]
    if {![expect_edge $group west "lane $lane"]} continue
    lassign [y_span $group] low high
    if {$low <= $previous_top} {
        fail [format "pins: lane %d starts at y %.1f, not above %.1f (keep-out or lane %d)" \
            $lane $low $previous_top [expr {$lane - 1}]]
    }
    lassign [y_span [concat [ports_like "lane${lane}_data*"] lane${lane}_flag]] data_low data_high
    set clock_y [lindex [pin_place lane_clk$lane] 1]
    if {$clock_y <= $data_low || $clock_y >= $data_high} {
        fail "pins: lane_clk$lane is not inside its lane group"
    }
    if {abs([lindex [pin_place lane_rst_n$lane] 1] - $clock_y) > $pin_near_clock} {
        fail "pins: lane_rst_n$lane is not beside lane_clk$lane"
    }
    set previous_top $high
    set lane_top $high
}
set test_ports [concat scan_en test_mode [ports_like "scan_in*"] [ports_like "scan_out*"]]
if {[expect_edge $test_ports west "test pins"]} {
    if {[lindex [y_span $test_ports] 0] <= $lane_top} {
        fail "pins: test pins are not above the lane group"
    }
}
set stream_ports [ports_like "m_axis_*"]
expect_edge $stream_ports east "stream"
set apb_ports [concat [ports_like "apb_p*"] apb_clk apb_rst_n]
if {[expect_edge $apb_ports east "APB"]} {
    lassign [y_span [ports_like "apb_p*"]] low high
    set clock_y [lindex [pin_place apb_clk] 1]
    if {$clock_y <= $low || $clock_y >= $high} {
        fail "pins: apb_clk is not among the APB pins"
    }
    if {abs([lindex [pin_place apb_rst_n] 1] - $clock_y) > $pin_near_clock} {
        fail "pins: apb_rst_n is not beside apb_clk"
    }
}
if {[expect_edge {core_clk core_rst_n} south "core clock and reset"]} {
    set clock_x [lindex [pin_place core_clk] 0]
    set south_macro_x $die_x2
    dict for {role inst} $macros {
        set box [$inst getBBox]
        if {[um [$box yMin]] - $core_y1 < 1.0} {
            set south_macro_x [expr {min($south_macro_x, [um [$box xMin]])}]
        }
    }
    if {$clock_x <= $die_x1 + $keepout_size || $clock_x >= $south_macro_x} {
        fail [format "pins: core_clk at x %.1f is not between the keep-out and the south SRAM row" $clock_x]
    }
    if {abs([lindex [pin_place core_rst_n] 0] - $clock_x) > $pin_near_clock} {
        fail "pins: core_rst_n is not beside core_clk"
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[edge_of [$bterm getName]] in {none inside}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    fail "pins: [llength $unplaced] ports off the die edge, such as [lrange $unplaced 0 4]"
}
pass "pins: [llength [$block getBTerms]] ports checked for their edges"

# Utilization as the floorplan defines it: standard cells (taps included, fill and decap left
# out) over the rows, which are the core less the SRAMs, their gaps, halos and the keep-out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match "*__fill_*" [$master getName]] ||
        [string match "*__decap_*" [$master getName]] || [string match "*__fakediode*" [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set macro_area 0.0
set gap_area 0.0
set rows [dict create]
dict for {role inst} $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    dict lappend rows [$box yMin] $box
}
dict for {y boxes} $rows {
    set boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set left [lindex $boxes [expr {$index - 1}]]
        set right [lindex $boxes $index]
        set gap_area [expr {$gap_area + [um [expr {[$right xMin] - [$left xMax]}]] * [um [$right getDY]]}]
    }
    set last [lindex $boxes end]
    set gap_area [expr {$gap_area + ($core_x2 - [um [$last xMax]]) * [um [$last getDY]]}]
}
set halo_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && ![covers $box $kx1 $ky1 $kx2 $ky2]} {
        set halo_area [expr {$halo_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set keepout_area [expr {($die_x1 + $keepout_size - $core_x1) * ($die_y1 + $keepout_size - $core_y1)}]
set row_area [expr {$core_area - $macro_area - $gap_area - $halo_area - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "utilization: %.0f um2 of cells over %.0f um2 of rows (core %.0f, SRAMs %.0f, gaps %.0f, halos %.0f, keep-out %.0f)" \
    $cell_area $row_area $core_area $macro_area $gap_area $halo_area $keepout_area]
if {$utilization < $util_low || $utilization > $util_high} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $util_low $util_high]
} else {
    pass [format "utilization %.1f%% (band %.0f%% to %.0f%%, target 55%%)" $utilization $util_low $util_high]
}

# Scan: every flip-flop a scan flip-flop, its enable on scan_en through buffers and pairs of
# inverters
set scan_enable [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
    global scan_enable
    set inverted 0
    for {set depth 0} {$depth < 1000} {incr depth} {
        if {$net eq $scan_enable} {
            return [expr {!$inverted}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__[a-z]*inv[a-z]*_[0-9]+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__([a-z0-9]*buf[a-z0-9]*|dly[a-z0-9]+)_[0-9]+$} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set plain {}
set scan 0
set loose_enable {}
set stitched 0
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__e?df[a-z]+_[0-9]+$} $master]} {
        lappend plain "[$inst getName] ($master)"
    } elseif {[regexp {__s(e)?df[a-z]+_[0-9]+$} $master]} {
        incr scan
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            lappend loose_enable [$inst getName]
        } elseif {![dict exists $enable_nets $net]} {
            dict set enable_nets $net [from_scan_enable $net]
        }
        if {$net ne "NULL" && ![dict get $enable_nets $net]} {
            lappend loose_enable [$inst getName]
        }
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            incr stitched
        }
    }
}
if {[llength $plain]} {
    fail "scan: [llength $plain] flip-flops are not scan flip-flops, such as [lrange $plain 0 4]"
} elseif {!$scan} {
    fail "scan: no scan flip-flops"
} else {
    pass "scan: all $scan flip-flops are scan flip-flops"
}
if {[llength $loose_enable]} {
    fail "scan: [llength $loose_enable] scan enables not driven from scan_en, such as [lrange $loose_enable 0 4]"
}
if {$stitched != $scan} {
    fail "scan: $stitched of $scan scan data pins are connected"
}

# Chains: each scan_in[k] reaches scan_out[k] through scan flops alone (buffers between them
# allowed), inside one clock domain, with every scan flop on one chain. Chains 0 to 15 shift on
# core_clk, 16 to 19 on the lane clocks and 20 on apb_clk; a clock's chains differ in length by
# one flop at most, and none starts or ends on a synchronizer's first stage.
set chain_clocks [list {*}[lrepeat 16 core_clk] lane_clk0 lane_clk1 lane_clk2 lane_clk3 apb_clk]
set first_stage {(^|[./])meta(_n)?(\[[0-9]+\])?(\$.*)?$}
proc inverter_like {inst} {
    regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}
proc buffer_like {inst} {
    regexp {__(buf|clkbuf|bufbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match "*__sdlclkp_*" [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[buffer_like $driver] || [inverter_like $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# Scan data pins and scan_out ports that a net reaches through buffers and pairs of inverters;
# one reached through an odd count of inverters counts as a break
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [expr {$inverted ? "inverted" : [$bterm getName]}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [expr {$inverted ? "inverted" : $inst}]
            } elseif {[buffer_like $inst]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[inverter_like $inst]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}
if {$scan && $stitched == $scan} {
    set on_chain [dict create]
    set lengths [dict create]
    set chain_faults 0

    # Head and tail within reach of their ports (specification, Scan chains)
    set chain_end_reach 1800.0
    set end_distances {}
    proc distance_um {bterm inst} {
        global dbu
        set pin [$bterm getBBox]
        set box [$inst getBBox]
        set dx [expr {([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0}]
        set dy [expr {([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0}]
        return [expr {(abs($dx) + abs($dy)) / $dbu}]
    }

    for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
        set clock [lindex $chain_clocks $index]
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                fail "scan: chain $index branches or stops after [llength $on_chain] flops ($length in it): [llength $loads] scan loads"
                incr chain_faults
                break
            }
            set next [lindex $loads 0]
            if {$next eq "inverted"} {
                fail "scan: chain $index passes an odd count of inverters after $length flops"
                incr chain_faults
                break
            }
            if {$next eq "scan_out\[$index\]"} {
                set ended 1
                break
            }
            if {[string match "scan_out*" $next]} {
                fail "scan: chain $index ends on $next"
                incr chain_faults
                break
            }
            if {[dict exists $on_chain $next]} {
                fail "scan: [$next getName] is on chains [dict get $on_chain $next] and $index"
                incr chain_faults
                break
            }
            dict set on_chain $next $index
            if {$length == 0} {
                set head $next
            }
            if {$length == 0 && [regexp $first_stage [$next getName]]} {
                fail "scan: chain $index starts on the synchronizer stage [$next getName]"
            }
            set port [clock_port $next]
            if {$port ne $clock} {
                fail "scan: chain $index ($clock) holds [$next getName] on [expr {$port eq "" ? "an untraced clock" : $port}]"
                incr chain_faults
            }
            set last $next
            incr length
            set output [$next findITerm Q]
            if {$output eq "NULL"} {
                fail "scan: chain $index reaches [$next getName], which has no Q output"
                incr chain_faults
                break
            }
            set net [$output getNet]
        }
        if {$ended && $last ne "" && [regexp $first_stage [$last getName]]} {
            fail "scan: chain $index ends on the synchronizer stage [$last getName]"
        }
        if {$ended && $last ne ""} {
            set head_distance [distance_um $bterm $head]
            set tail_distance [distance_um [$block findBTerm "scan_out\[$index\]"] $last]
            lappend end_distances [format "%d:%.0f/%.0f" $index $head_distance $tail_distance]
            if {$head_distance > $chain_end_reach || $tail_distance > $chain_end_reach} {
                fail [format "scan: chain %d head %.0f um from scan_in, tail %.0f um from scan_out (reach %.0f um)" \
                    $index $head_distance $tail_distance $chain_end_reach]
                incr chain_faults
            }
        }
        dict lappend lengths $clock $length
    }
    if {[dict size $on_chain] != $scan} {
        fail "scan: [dict size $on_chain] of $scan scan flops are on the chains"
    }
    dict for {clock values} $lengths {
        if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
            fail "scan: chains on $clock are unbalanced: $values"
        }
    }
    if {!$chain_faults && [dict size $on_chain] == $scan} {
        pass "scan: [llength $chain_clocks] chains hold all $scan scan flops, lengths [dict values $lengths]"
    }
    puts "scan: head/tail distance to the ports in um, by chain: $end_distances"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $def"
    exit 1
}
puts "check_floorplan: all checks pass on $def"
exit 0
