# ECO round on the routed database: timing on extracted wires at both corners, and where setup,
# hold or a slew or capacitance limit is missed, the layout tool's repair on routed wires, which
# routes what it changes. Reads 5_3_fillcell.odb and writes 5_route.odb, so it runs again from
# the same start every time.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
    write_spef $spef
    read_spef $spef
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

# Setup is repaired to a margin over our own extraction. Sign-off's extraction read the routed
# capture-tap paths 0.26 ns slower than ours (-0.315 against -0.051 ns at ss).
set ::eco_setup_margin 0.3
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

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
