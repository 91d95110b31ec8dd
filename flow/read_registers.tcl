# After global placement: each SRAM's read-data register goes beside its dout0 pin, one row out
# from the port-0 face, and detailed placement legalizes it there. Left to the placer, the
# register on u_fftbuf's dout0[19] loaded the pin with 41 fF against its 27.6 fF limit.

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match {dout0\[*\]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set south [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || $register eq $inst} {
                continue
            }
            set width [[$register getMaster] getWidth]
            set y [expr {$south ? [$macro_box yMin] - 2 * $row_height : [$macro_box yMax] + $row_height}]
            $register setLocation [expr {$pin_x - $width / 2}] $y
            incr moved
        }
    }
}
utl::info FLW 909 "$moved SRAM read-data registers moved beside their dout0 pins"
