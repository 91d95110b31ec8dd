# SRAM rows: found by instance name, placed from the floorplan rules and fixed

source [file join [file dirname [info script]] outline.tcl]
set plan [outline::compute]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $plan sram] sram_width sram_height

# Every macro by the name of its wrapper instance (u_hist3 in u_pfb.u_hist3.u_macro)
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {![regexp {(?:^|\.)(u_[a-z]+[0-9]*)\.u_macro$} [$inst getName] -> role]} {
        error "macros.tcl: [$inst getName] has no SRAM role in its name"
    }
    if {[dict exists $macros $role]} {
        error "macros.tcl: two macros named $role"
    }
    dict set macros $role $inst
}

set placed 0
foreach row [dict get $plan rows] {
    lassign $row row_name orient y x roles
    foreach role $roles {
        if {![dict exists $macros $role]} {
            error "macros.tcl: no macro for $role in row $row_name"
        }
        set inst [dict get $macros $role]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr placed
        set x [expr {$x + $sram_width + $outline::column_gap}]
    }
}
if {$placed != [dict size $macros]} {
    error "macros.tcl: placed $placed of [dict size $macros] macros"
}

# Macros facing the front end keep a halo on their west side
foreach row [dict get $plan rows] {
    lassign $row row_name orient y x roles
    set halo [expr {round($outline::front_end_halo * $dbu)}]
    set x1 [expr {round($x * $dbu) - $halo}]
    odb::dbBlockage_create $block $x1 [expr {round($y * $dbu)}] [expr {$x1 + $halo}] \
        [expr {round(($y + $sram_height) * $dbu)}]
}

# Column gaps and the east margin beside each row: a soft blockage keeps global placement out,
# so the wires that must pass between the SRAMs find free tracks at the channel mouths;
# legalization may still use them. The first placement at 28 taps filled the east margin beside
# the north rows with FFT cells, and global routing overflowed there.
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
foreach row [dict get $plan rows] {
    lassign $row row_name orient y x roles
    set y1 [expr {round($y * $dbu)}]
    set y2 [expr {round(($y + $sram_height) * $dbu)}]
    for {set index 1} {$index <= [llength $roles]} {incr index} {
        set gap_x1 [expr {round(($x + $index * $sram_width + ($index - 1) * $outline::column_gap) * $dbu)}]
        set gap_x2 [expr {$index < [llength $roles] ? $gap_x1 + round($outline::column_gap * $dbu) : round($core_x2 * $dbu)}]
        set gap [odb::dbBlockage_create $block $gap_x1 $y1 $gap_x2 $y2]
        $gap setSoft
    }
}
