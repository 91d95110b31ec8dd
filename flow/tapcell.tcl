# Rows leave the keep-out and the halos (every hard placement blockage), then taps every 14 um,
# with the rows cut round the SRAMs

set block [ord::get_db_block]

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
            [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set x [$box xMin]
        set y [$box yMin]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row

        # Piece west of the blockage, then the piece east of it
        set west_sites [expr {([$area xMin] - $x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $site_width
        }
        set east_first [expr {int(ceil(double([$area xMax] - $x) / $site_width))}]
        if {$east_first < $sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$x + $east_first * $site_width}] $y $orient \
                HORIZONTAL [expr {$sites - $east_first}] $site_width
        }
    }
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2
