# Routed length per layer and via count per cut layer of every routed net, for fit.py

foreach name {LAYOUT_DB LENGTHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
}
if {![file readable $::env(LAYOUT_DB)]} {
    puts "ERROR: cannot read $::env(LAYOUT_DB)"
    exit 2
}
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set wire_layers {li1 met1 met2 met3 met4 met5}
set cut_layers {mcon via via2 via3 via4}

# Cut layer and cut count of each via
proc via_cuts {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set cuts 0
        set layer ""
        foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                incr cuts
                set layer [$box_layer getName]
            }
        }
        if {$cuts == 0} {
            puts "ERROR: via $name has no cut"
            exit 1
        }
        set via_cache($name) [list $layer $cuts]
    }
    return $via_cache($name)
}

# Ratio of a rule's wire width to the default one, on each wire layer
proc rule_width_ratios {rule} {
    global tech wire_layers
    set ratios {}
    foreach name $wire_layers {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend ratios 1
        } else {
            lappend ratios [format %g [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]]
        }
    }
    return [join $ratios ,]
}

set decoder [odb::dbWireDecoder]
set op_end $odb::dbWireDecoder_END_DECODE
set op_path $odb::dbWireDecoder_PATH
set op_point $odb::dbWireDecoder_POINT
set op_point_ext $odb::dbWireDecoder_POINT_EXT
set op_tech_via $odb::dbWireDecoder_TECH_VIA
set op_via $odb::dbWireDecoder_VIA
set op_rect $odb::dbWireDecoder_RECT
set op_rule $odb::dbWireDecoder_RULE
set op_iterm $odb::dbWireDecoder_ITERM
set op_bterm $odb::dbWireDecoder_BTERM

set out [open $::env(LENGTHS) w]
puts $out "# routed lengths (um) and vias (single-cut equivalents) of $::env(LAYOUT_DB)"
puts $out [join [concat net kind rule width_ratios pins $wire_layers $cut_layers patches] \t]

set routed 0
set unrouted 0
set multi_cut 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    incr routed
    foreach layer [concat $wire_layers $cut_layers] {
        set amount($layer) 0
    }
    set patches 0

    # Centre-line length between successive points on one layer. A via moves the path to the
    # other layer at the same point.
    $decoder begin $wire
    set last ""
    while {[set op [$decoder next]] != $op_end} {
        if {$op == $op_point || $op == $op_point_ext} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {$last ne ""} {
                lassign $last last_x last_y last_layer
                if {$last_layer eq $layer} {
                    set amount($layer) [expr {$amount($layer) + abs($x - $last_x) + abs($y - $last_y)}]
                }
            }
            set last [list $x $y $layer]
        } elseif {$op == $op_tech_via || $op == $op_via} {
            if {$op == $op_tech_via} {
                lassign [via_cuts [$decoder getTechVia]] cut cuts
            } else {
                lassign [via_cuts [$decoder getVia]] cut cuts
            }
            if {$cuts > 1} {
                incr multi_cut
            }
            set amount($cut) [expr {$amount($cut) + 1.0 / $cuts}]
            lset last 2 [[$decoder getLayer] getName]
        } elseif {$op == $op_path} {
            set last ""
        } elseif {$op == $op_rect} {
            incr patches
        } elseif {$op != $op_rule && $op != $op_iterm && $op != $op_bterm} {
            # Junctions, shorts and virtual wires are not measured. The detailed router writes
            # none of them.
            puts "ERROR: net [$net getName] has wire op $op, which is not handled"
            exit 1
        }
    }

    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        set rule_name -
        set width_ratios [join [lrepeat [llength $wire_layers] 1] ,]
    } else {
        set rule_name [$rule getName]
        set width_ratios [rule_width_ratios $rule]
    }
    set row [list [$net getName] [string tolower $type] $rule_name $width_ratios \
        [expr {[$net getITermCount] + [$net getBTermCount]}]]
    foreach layer $wire_layers {
        lappend row [format %.3f [expr {double($amount($layer)) / $dbu}]]
    }
    foreach cut $cut_layers {
        lappend row [format %g $amount($cut)]
    }
    lappend row $patches
    puts $out [join $row \t]
}
close $out

if {$routed == 0} {
    puts "ERROR: $::env(LAYOUT_DB) has no routed net"
    exit 1
}
puts "lengths: $routed routed nets, $unrouted without wire, $multi_cut multi-cut vias, into $::env(LENGTHS)"
