# After the floorplan: PLL keep-out, scan flop swap and the ingress fence

set flow_dir [file dirname [info script]]
source [file join $flow_dir outline.tcl]
set plan [outline::compute]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $plan die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2

# PLL keep-out at the south-west corner: no cells, and no wire on any routing layer. Cells keep
# 1 um further off, since a pin wire on a cell that abuts the routing blockage breaks spacing.
set keepout [expr {round($outline::keepout * $dbu)}]
set cell_keepout [expr {round(($outline::keepout + 1.0) * $dbu)}]
set blockage [odb::dbBlockage_create $block 0 0 $cell_keepout $cell_keepout]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getName] eq "li1"} {
        odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
    }
}

# Scan flops. The swap makes the flops anew, so the crossing exceptions that name their pins
# are read again.
source [file join $flow_dir scan_swap.tcl]
source [file join $::env(CONSTRAINTS_DIR) crossings.sdc]

# Ingress fence north of the keep-out, beside the lane pins, sized from the ingress cells
set ingress_area 0.0
set ingress_cells {}
foreach inst [$block getInsts] {
    if {[string match "u_ingress.*" [$inst getName]]} {
        set master [$inst getMaster]
        set ingress_area [expr {$ingress_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend ingress_cells $inst
    }
}
if {![llength $ingress_cells]} {
    error "floorplan.tcl: no u_ingress cells for the fence"
}
set fence_width [expr {$outline::keepout - $core_x1}]
set fence_height [expr {$ingress_area / $outline::fence_density / $fence_width}]
set fence_height [expr {ceil($fence_height / $outline::row_height) * $outline::row_height}]
set fence [list $core_x1 $outline::keepout [expr {$core_x1 + $fence_width}] [expr {$outline::keepout + $fence_height}]]
lassign [lmap value $fence { expr {round($value * $dbu)} }] x1 y1 x2 y2
set region [odb::dbRegion_create $block ingress_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region ingress]
foreach inst $ingress_cells {
    $group addInst $inst
}
utl::info FLW 902 [format "ingress fence %.1f x %.1f um for %d cells of %.0f um2" \
    $fence_width $fence_height [llength $ingress_cells] $ingress_area]
