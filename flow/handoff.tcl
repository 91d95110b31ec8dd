# Hand-off views of the routed block: the abstract, or one corner's parasitics and timing view

set results_dir $::env(RESULTS_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

read_db $results_dir/6_final.odb

# Abstract
if {$view eq "lef"} {
    write_abstract_lef $handoff_dir/aisrx.lef
    exit
}

# Timing view of one corner. Only that corner's library is loaded, because with several corners
# in one session every view gets the slow corner's clock-to-output.
set corner $view
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/$sram.lib

# Parasitics with the corner's own RC rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $handoff_dir/aisrx_$corner.spef
read_spef $handoff_dir/aisrx_$corner.spef

# Functional constraints without set_driving_cell, which would put the slow buffer's delay into
# every input arc. The tree is built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, which the port budgets count from
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 apb_clk} {
    puts [format "clock_arrival %s %s %.3f" $corner $clock [mean_clock_arrival $clock]]
}

write_timing_model -library_name aisrx_$corner -cell_name aisrx $handoff_dir/aisrx_$corner.lib
