`verilator_config
// The package serves every unit, so most of its sizes are unused when one unit is linted alone
lint_off -rule UNUSEDPARAM -file "*aisrx_pkg.sv"
// Port 1 of the macro is left open in the wrapper
lint_off -rule PINCONNECTEMPTY -file "*sram_512x32.sv"
// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_1.v"
// The schedule assertions are disabled by the asynchronous reset
lint_off -rule SYNCASYNCNET -file "*fft256.sv"
