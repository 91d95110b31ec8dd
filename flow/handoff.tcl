# Hand-off views of the routed block: the abstract and netlist, one corner's parasitics and timing
# view, or one corner's clock arrival at the registers

set results_dir $::env(RESULTS_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

read_db $results_dir/6_final.odb

# Abstract and netlist. The netlist keeps the antenna diodes, which the parasitics and the GDS
# hold, and leaves out the cells without a signal pin (fill, decap, taps).
if {$view eq "lef"} {
    write_abstract_lef $handoff_dir/aisrx.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff_dir/aisrx.v
    exit
}

# One corner's library alone, because with several corners in one session every view gets the
# slow corner's clock-to-output
set corner [expr {$view eq "arrivals" ? $::env(CORNER) : $view}]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/$sram.lib

# Clock arrival at every rising-edge register, macros aside, under the whole functional
# constraints. Unlike the timing view, this counts the input drivers, which delay the clock pins
# as in sign-off. The hand-off constraints take their reference registers from these tables, and
# the black box its clock of each port from the constraints as read.
if {$view eq "arrivals"} {
    read_spef $handoff_dir/aisrx_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(ARRIVAL_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $::env(APPLIED_SDC)
    set table [open $::env(ARRIVALS) w]
    puts $table "clock\tpin\tearly\tlate"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} {
                continue
            }
            puts $table [join [list $name [get_full_name $pin] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
        }
    }
    close $table
    foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 apb_clk} {
        puts [format "clock_arrival %s %s %.3f" $corner $clock [mean_clock_arrival $clock]]
    }
    exit
}

# Parasitics from the sign-off's extractor, with the corner's rules and the sign-off's cut
# resistances (scripts/extract_rc.tcl on the final DEF). The layout tool's own extractor read
# small nets 13% heavier with the same rules, and the view timed setup at ss 0.2 ns worse than
# the sign-off.
set short_corner [dict get {ss_100C_1v60 ss tt_025C_1v80 tt ff_n40C_1v95 ff} $corner]
set project_dir [file normalize [file join [file dirname [info script]] ..]]
exec sh -c "DEF=$results_dir/6_final.def CORNER=$short_corner KIT_DIR=$::env(KIT_DIR) \
    SPEF_OUT=$handoff_dir/aisrx_$corner.spef openroad -exit -no_init -threads 1 \
    $project_dir/scripts/extract_rc.tcl > $handoff_dir/work/${corner}_extract.log 2>&1"
read_spef $handoff_dir/aisrx_$corner.spef

# Functional constraints without set_driving_cell, which would put the slow buffer's delay into
# every input arc. The tree is built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name aisrx_$corner -cell_name aisrx $handoff_dir/aisrx_$corner.lib
