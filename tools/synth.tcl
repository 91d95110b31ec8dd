# Synthesis with gatesyn: gatesyn tools/synth.tcl OUT_DIR SRAM_LIB RTL_FILES...
lassign $argv out_dir sram_lib
set rtl_files [lrange $argv 2 end]

set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# The slow corner comes first, since it sets the units; the SRAM view comes last
read_liberty $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk_libs/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells the flow never takes
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edfxtp* sky130_fd_sc_hd__edfxbp*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Registers pair by name with the RTL, and stored values keep their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Module paths stay in the cell names, so counts and constraints can go by unit
set_keep_hierarchy -all -across

set_thread_count 8
read_rtl -top aisrx {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The RTL's clock gates stay, also those whose enable synthesis could prove constant
set_dont_touch [get_cells -hierarchical * -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]

synthesize -effort high
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/aisrx.v
