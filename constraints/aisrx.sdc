# Constraints shared by every mode, selected by sdc_mode (func, shift or flow)

if {![info exists sdc_mode]} {
    error "aisrx.sdc: set sdc_mode to func, shift or flow before sourcing it"
}
set shift [expr {$sdc_mode eq "shift"}]

# Clocks
set core_period [expr {$shift ? 40.0 : 9.765625}]
set lane_period [expr {$shift ? 40.0 : 9.765625}]
set apb_period [expr {$shift ? 40.0 : 20.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test controls
if {$sdc_mode in {func flow}} {
    # Functional mode: each reset synchronizer drives its domain, not the reset pin
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift is off and every clock gate follows its enable
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift: every flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the reset synchronizers pass their pins straight through
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: the reset pins are held inactive while the chains shift
    set_case_analysis 1 [get_ports {core_rst_n apb_rst_n lane_rst_n*}]
}

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell meets. The flow
# reads a copy without that limit, where those pins fall back to the macro's default of 0.5 ns,
# and sign-off holds them to the design limit below.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set port_max [expr {$shift ? 10.0 : 4.9}]

# Lanes, timed against the lane clock at its pin
foreach lane {0 1 2 3} {
    set lane_ports [get_ports [list lane${lane}_data* lane${lane}_flag]]
    if {$shift} {
        set lane_outside [at_mean_arrival lane_clk$lane]
        set_input_delay {*}$lane_outside -max 10.0 $lane_ports
        set_input_delay {*}$lane_outside -min 0.0 $lane_ports
    } else {
        set_input_delay -clock lane_clk$lane -max 4.0 $lane_ports
        set_input_delay -clock lane_clk$lane -min 1.0 $lane_ports
    }
}

# Message stream, tready included
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max $port_max $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max $port_max [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {$shift ? 10.0 : 9.0}] $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test ports. Chains 0 to 15 shift on core_clk, 16 to 19 on lane_clk0 to lane_clk3, 20 on apb_clk.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $port_max $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
if {$sdc_mode eq "flow"} {
    # Layout only: scan_en is left free so that the shift paths get hold repair. It is static
    # while the functional clocks run and settles over several slow shift cycles, so its own
    # paths are not timed; timed against core_clk, hold repair had strung it through 70 buffers.
    set_false_path -from [get_ports scan_en]
}
for {set chain 0} {$chain < 21} {incr chain} {
    if {$chain < 16} {
        set chain_outside $core_outside
    } elseif {$chain < 20} {
        set chain_outside [at_mean_arrival lane_clk[expr {$chain - 16}]]
    } else {
        set chain_outside $apb_outside
    }
    set_input_delay {*}$chain_outside -max $port_max [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max $port_max [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
source [file join [file dirname [info script]] crossings.sdc]
