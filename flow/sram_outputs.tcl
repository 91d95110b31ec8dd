# After global placement: a buffer beside each SRAM data output. The timing repair put a
# rebuffering inv_16 (34 fF of input) on u_pfb.u_coef3's dout0[21], against the pin's 27.56 fF
# limit, so the buffer and the short net from the pin are dont_touch. The buffer sits one row
# out from the macro face at the pin's x, and detailed placement legalizes it there.

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set added 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {dout[01]\[*\]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_net [$iterm getNet]
        set loads [lmap load [$pin_net getITerms] { if {$load eq $iterm} continue; set load }]
        if {![llength $loads] && ![llength [$pin_net getBTerms]]} {
            continue
        }

        # Every load and port moves to the buffer's output
        set name "[string map {. _} [$macro getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set load_net [odb::dbNet_create $block ${name}_buffered]
        foreach load $loads {
            $load disconnect
            $load connect $load_net
        }
        foreach bterm [$pin_net getBTerms] {
            $bterm disconnect
            $bterm connect $load_net
        }
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $load_net

        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set south [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
        set y [expr {$south ? [$macro_box yMin] - 2 * $row_height : [$macro_box yMax] + $row_height}]
        $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $pin_net setDoNotTouch 1
        incr added
    }
}
utl::info FLW 910 "$added SRAM data outputs buffered beside their pins"
