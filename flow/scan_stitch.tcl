# After global placement: scan chains stitched by location, the chain order for the shift
# simulation, and a buffer tree on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

namespace eval scan {
    variable roots {}
    # Instance names escape their brackets (meta\[4\]), so the backslashes are optional here
    variable first_stage {(^|[./])meta(_n)?(\\?\[[0-9]+\\?\])?(\$.*)?$}
}

# Chains by clock root, in the order that the constraints give scan_in and scan_out
set chain_plan {
    core_clk 16
    lane_clk0 1 lane_clk1 1 lane_clk2 1 lane_clk3 1
    apb_clk 1
}

# Output driver of a net, or NULL
proc scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin's net, through buffers and clock gates. The chains assume
# rising-edge flops, so an inverted clock stops the stitch.
proc scan::clock_root {net} {
    variable roots
    set start $net
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[dict exists $roots $net]} {
            lassign [dict get $roots $net] port flipped
            set result [list $port [expr {$inverted ^ $flipped}]]
            dict set roots $start $result
            return $result
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set result [list [[lindex $bterms 0] getName] $inverted]
            dict set roots $start $result
            return $result
        }
        set driver [driver $net]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*__sdlclkp_*" $master] || [string match "*__dlclkp_*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf|__dly} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock of [$start getName] passes through [$inst getName] ($master)"
        }
    }
    error "scan_stitch: no clock port found behind [$start getName]"
}

# Cells in a serpentine over the area: bands of the given height, west to east in even bands and
# east to west in odd ones
proc scan::serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan_stitch: [$inst getName] has no output"
}

proc scan::is_first_stage {inst} {
    variable first_stage
    return [regexp $first_stage [$inst getName]]
}

# Scan flops by the clock port that drives them
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    lassign [scan::clock_root $clock_net] port inverted
    if {$inverted} {
        error "scan_stitch: [$inst getName] is clocked on the falling edge of $port"
    }
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is stitched already"
    }
    dict lappend domains $port $inst
    incr flop_count
}
foreach port [dict keys $domains] {
    if {![dict exists $chain_plan $port]} {
        error "scan_stitch: [llength [dict get $domains $port]] flops on $port, which has no chain"
    }
}

# Centre of a cell or a port, in database units
proc scan::centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop of a list nearest a port, leaving out synchronizer first stages; -1 if there is none
proc scan::nearest {flops bterm} {
    lassign [centre $bterm] pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
        if {![is_first_stage $inst]} {
            lassign [centre $inst] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

proc scan::distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each chain starts at the flop nearest its scan_in port and ends at the one nearest its
# scan_out port, so that the port paths stay short; a head 2.5 mm from its port missed setup.
# The other flops of a domain go in serpentine order into equal pieces, one a chain, each turned
# so that its nearer end follows the head. The band height of the serpentine is about twice the
# mean distance between the domain's flops, so that neighbours in a chain are neighbours on the
# die. Heads and tails are never synchronizer first stages.
set chains {}
set chain_clocks {}
dict for {port count} $chain_plan {
    if {![dict exists $domains $port]} {
        error "scan_stitch: no flops on $port"
    }
    set flops [dict get $domains $port]
    set xs [lmap inst $flops { [$inst getBBox] xMin }]
    set ys [lmap inst $flops { [$inst getBBox] yMin }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu}]
    set band [expr {max(int(2 * sqrt(double($span_x) * $span_y / [llength $flops])), 10 * $dbu)}]
    set order [scan::serpentine $flops $band]

    set first_index [llength $chains]
    set heads {}
    set tails {}
    for {set index 0} {$index < $count} {incr index} {
        foreach end {in out} {
            set bterm [$block findBTerm "scan_${end}\[[expr {$first_index + $index}]\]"]
            if {$bterm eq "NULL"} {
                error "scan_stitch: no port scan_${end}\[[expr {$first_index + $index}]\]"
            }
            set picked [scan::nearest $order $bterm]
            if {$picked < 0} {
                error "scan_stitch: $port has too few flops outside synchronizers for $count chains"
            }
            if {$end eq "in"} {
                lappend heads [lindex $order $picked]
            } else {
                lappend tails [lindex $order $picked]
            }
            set order [lreplace $order $picked $picked]
        }
    }

    set total [llength $order]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set piece [lrange $order $first $last]
        set head [lindex $heads $index]
        set tail [lindex $tails $index]
        if {[llength $piece] > 1} {
            set straight [expr {[scan::distance $head [lindex $piece 0]] + [scan::distance [lindex $piece end] $tail]}]
            set turned [expr {[scan::distance $head [lindex $piece end]] + [scan::distance [lindex $piece 0] $tail]}]
            if {$turned < $straight} {
                set piece [lreverse $piece]
            }
        }
        lappend chains [list $head {*}$piece $tail]
        lappend chain_clocks $port
    }
}

# Output net of a flop, made when Q is open
proc scan::output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[string map {. _ / _ \[ _ \] _ $ _} [$inst getName]]"]
        $q connect $net
    }
    return $net
}

# Buffer from one net to another, placed beside a port
proc scan::port_buffer {block name from to bterm} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Net behind an input port's buffer; ports that drive nothing yet get a buffer here
proc scan::input_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    if {[llength $loads]} {
        error "scan_stitch: $name already drives [llength $loads] pins"
    }
    # Brackets stay out of the new names, since parasitics do not map them back to a bus port
    set base [string map {[ _ ] {}} $name]
    set inner [odb::dbNet_create $block "${base}_buffered"]
    port_buffer $block "${base}_buffer" $net $inner $bterm
    return $inner
}

# Stitch: scan_in[k] into the first flop, each Q into the next SCD, and the last Q through a
# buffer onto scan_out[k], in place of the tie-off that synthesis left there
set tie_cells {}
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
puts $chain_file "chain\tposition\tclock\tinstance"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set previous [scan::input_net $block "scan_in\[$index\]"]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [scan::output_net $block $inst]
        puts $chain_file "$index\t$position\t[lindex $chain_clocks $index]\t[$inst getName]"
        incr position
    }

    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        error "scan_stitch: no net on scan_out\[$index\]"
    }
    set out_net [$out getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan_stitch: scan_out\[$index\] has a load [[$iterm getInst] getName]"
        }
        set source [$iterm getInst]
        if {![string match "*__conb_*" [[$source getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is driven by [$source getName], not a tie-off"
        }
        $iterm disconnect
        lappend tie_cells $source
    }
    scan::port_buffer $block "scan_out_buffer_$index" $previous $out_net $out
}
close $chain_file

# Tie cells left with no load go
foreach tie [lsort -unique $tie_cells] {
    set used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}

set lengths [lmap chain $chains { llength $chain }]
utl::info FLW 904 "scan_stitch: $flop_count flops in [llength $chains] chains of $lengths"

# Buffer tree on a high-fanout net. Global placement may have buffered the net already: that
# tree is taken out, and the sinks are grouped in serpentine order under buffers placed at each
# group's centre, level by level, until the driver drives few enough. Returns the buffer count,
# or -1 where some sinks take the net inverted, which leaves the net as it was.
proc scan::buffer_tree {block net prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set sinks {}
    set old_tree {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending branch inverted]
        foreach iterm [$branch getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master -> kind]} {
                lappend old_tree $inst
                set flips [string match "*inv*" $kind]
                lappend pending [[output_pin $inst] getNet] [expr {$flips ? !$inverted : $inverted}]
            } elseif {$inverted} {
                return -1
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach inst $old_tree {
        set old_net [[output_pin $inst] getNet]
        odb::dbInst_destroy $inst
        if {$old_net ne "NULL"} {
            odb::dbNet_destroy $old_net
        }
    }

    set levels {
        sky130_fd_sc_hd__buf_4 24
        sky130_fd_sc_hd__buf_8 12
        sky130_fd_sc_hd__buf_16 8
        sky130_fd_sc_hd__buf_16 4
    }
    set level 0
    set buffers 0
    foreach {master_name fanout} $levels {
        if {[llength $sinks] <= $fanout} {
            break
        }
        set master [[ord::get_db] findMaster $master_name]
        set by_inst [dict create]
        foreach iterm $sinks {
            dict set by_inst [$iterm getInst] $iterm
        }
        set ordered [serpentine [dict keys $by_inst] [expr {60 * $dbu * ($level + 1)}]]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
            set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
            set name "${prefix}_l${level}_[expr {$first / $fanout}]"
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block "${name}_net"]
            set sum_x 0
            set sum_y 0
            foreach inst $group {
                set iterm [dict get $by_inst $inst]
                $iterm disconnect
                $iterm connect $group_net
                set box [$inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            [$buffer findITerm X] connect $group_net
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr buffers
        }
        set sinks $next
        incr level
    }
    utl::info FLW 905 "buffer tree $prefix: [$net getName] drives [llength $sinks] cells through $buffers buffers in $level levels, [llength $old_tree] earlier buffers removed"
    return $buffers
}

# scan_en, and every synchronized reset that reaches over 100 flops
scan::buffer_tree $block [scan::input_net $block scan_en] scan_en

set reset_roots [dict create]
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 50} {incr depth} {
            set driver [scan::driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict incr reset_roots $net
    }
}
set index 0
dict for {net count} $reset_roots {
    if {$count > 100 && [llength [$net getBTerms]] == 0} {
        if {[scan::buffer_tree $block $net reset_tree_$index] < 0} {
            utl::warn FLW 908 "reset net [$net getName] reaches some flops inverted; its buffers stay"
        }
        incr index
    }
}
global_connect
