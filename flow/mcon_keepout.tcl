# Before detailed routing: a blockage on mcon over the contact that the set flip-flops hide
# under their first SET_B port. The cells' LEF gives that port on li1 alone, so the router put
# its own mcon beside the cell's, and the two merged into one over 0.17 um long (rule ct.1_b,
# twice in one sign-off). With the blockage the router keeps its contacts a spacing away, or
# reaches SET_B on met1. eco.tcl removes the blockages once routing is done.

set block [ord::get_db_block]
set mcon [[ord::get_db_tech] findLayer mcon]
set dbu [$block getDbUnitsPerMicron]

# The hidden contact in the cell's own coordinates, the same in every size (um)
set contact {6.64 1.445 6.81 1.615}
lassign [lmap value $contact { expr {round($value * $dbu)} }] left bottom right top

set count 0
foreach inst [$block getInsts] {
    if {![regexp {__sdfs(tp|bp)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - $y}]
    switch [$inst getOrient] {
        R0 { set rect [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]] }
        MX { set rect [list [expr {$x + $left}] [expr {$y + $height - $top}] [expr {$x + $right}] [expr {$y + $height - $bottom}]] }
        MY { set rect [list [expr {$x + $width - $right}] [expr {$y + $bottom}] [expr {$x + $width - $left}] [expr {$y + $top}]] }
        R180 { set rect [list [expr {$x + $width - $right}] [expr {$y + $height - $top}] [expr {$x + $width - $left}] [expr {$y + $height - $bottom}]] }
        default { error "mcon_keepout: [$inst getName] has orientation [$inst getOrient]" }
    }
    odb::dbObstruction_create $block $mcon {*}$rect
    incr count
}
utl::info FLW 911 "mcon blockages over the hidden SET_B contact of $count set flip-flops"
