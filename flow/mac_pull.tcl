# Filter-bank MAC cells that global placement left outside channel B are moved into it
#
# The MAC reads the history macros, whose pins face channel B, and its stages are wired among
# themselves. Global placement put about 400 of its 10,700 cells in the spine, and their nets,
# routed round the Y1 row through the column gaps, missed setup by 0.8 ns after the repair at
# global route (3.9 ns without it). A region for the MAC kept other units out of the channel
# and crowded the front end, so the cells are only moved here, each to the nearer edge of the
# channel at its own x, and legalized with the rest.

source [file join [file dirname [info script]] outline.tcl]
set mac_plan [outline::compute]
lassign [dict get $mac_plan channels B] channel_bottom channel_top
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {2 * $outline::row_height}]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "u_pfb.u_mac.*" [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set centre [expr {($y + $height / 2.0) / $dbu}]
    if {$centre >= $channel_bottom && $centre <= $channel_top} {
        continue
    }
    if {$centre < $channel_bottom} {
        set target [expr {$channel_bottom + $margin}]
    } else {
        set target [expr {$channel_top - $margin}]
    }
    $inst setLocation $x [expr {round($target * $dbu) - $height / 2}]
    incr moved
}
utl::info FLW 912 "mac_pull: $moved MAC cells moved into channel B"
