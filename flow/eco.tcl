# ECO round on the routed database: timing on extracted wires at both corners, and where setup,
# hold or a slew or capacitance limit is missed, the layout tool's repair on routed wires, which
# routes what it changes. Reads 5_3_fillcell.odb and writes 5_route.odb, so it runs again from
# the same start every time.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extraction as the sign-off does it: the sign-off's extractor on the written DEF, the slow scene
# with the kit's maximum-RC rules and the fast scene with its minimum-RC rules, and the
# sign-off's cut resistances (scripts/extract_rc.tcl). The flow platform's nominal rules read
# the capture-tap and register-file paths 0.26 and 0.35 ns faster than the sign-off, and the
# router's own extractor, given the same rules, read small nets 13% heavier (runs/correlation.rst).
set ::eco_project [file normalize [file join $::env(CONSTRAINTS_DIR) ..]]
set ::eco_kit [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set ::eco_rules [dict create slow $rules_dir/rules.openrcx.sky130A.max.calibre \
    fast $rules_dir/rules.openrcx.sky130A.min.calibre]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc eco_extract {name} {
    set base $::env(RESULTS_DIR)/5_4_eco_$name
    write_def $base.def
    foreach {scene corner} {slow ss fast ff} {
        file delete -force ${base}_$scene.status
        exec sh -c "DEF=$base.def CORNER=$corner KIT_DIR=$::eco_kit SPEF_OUT=${base}_$scene.spef \
            openroad -exit -no_init -threads 1 $::eco_project/scripts/extract_rc.tcl > ${base}_$scene.log 2>&1; \
            echo \$? > ${base}_$scene.status" &
    }
    foreach scene {slow fast} {
        while {![file exists ${base}_$scene.status]} {
            after 2000
        }
        set status [string trim [exec cat ${base}_$scene.status]]
        if {$status ne "0"} {
            error "ECO: extraction of $name at $scene exited $status (${base}_$scene.log)"
        }
        read_spef -corner $scene ${base}_$scene.spef
    }
    file delete $base.def
}

proc eco_report {label} {
    set reports $::env(REPORTS_DIR)
    set file [open $reports/5_4_eco_$label.rpt w]
    foreach corner {slow fast} {
        puts $file [format "%-6s %-6s setup %8.3f tns %9.3f hold %8.3f" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
    close $file
    puts [exec cat $reports/5_4_eco_$label.rpt]
    report_check_types -max_slew -max_capacitance -violators > $reports/5_4_eco_${label}_drv.rpt
    report_checks -path_delay max -group_path_count 5 -format end > $reports/5_4_eco_${label}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $reports/5_4_eco_${label}_hold.rpt
}

eco_extract before
eco_report before

# Setup is repaired to a small margin over the extraction, which now reads as the sign-off's
set ::eco_setup_margin 0.1
set missed [expr {[worst_slack -max] < $::eco_setup_margin || [worst_slack -min] < 0}]
set limits [llength [split [string trim [exec cat $::env(REPORTS_DIR)/5_4_eco_before_drv.rpt]] \n]]
if {$missed || $limits > 1} {
    remove_fillers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    source $::env(ECO_REPAIR_TCL)

    # The router's antenna diodes may abut a tie cell. A diode has no poly, so npc.2 does not
    # apply to it, and from here on only overlaps are checked.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    eco_extract after
    eco_report after
} else {
    puts "ECO: nothing to repair"
}

# Routing is done, so the mcon blockages of flow/mcon_keepout.tcl go
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "mcon"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
utl::info FLW 923 "$removed mcon blockages removed"

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
