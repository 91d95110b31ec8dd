# Scan flop swap: every flip-flop becomes its scan equivalent, with its scan enable on scan_en.
# Scan data pins stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> kind]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        lappend missing $name
        continue
    }
    # The scan cell has two more pins, which swapMaster refuses, so the flop is built anew under
    # its own name and wired as before
    set inst_name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $wiring {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap: [$scan_master getName] has no pin $pin for $inst_name"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

if {[llength $missing]} {
    error "scan_swap: no scan equivalent for [lsort -unique $missing]"
}
utl::info FLW 901 "scan_swap: $swapped flip-flops now scan flip-flops"
