`verilator_config
// The package serves every unit, so most of its sizes are unused when one unit is linted alone
lint_off -rule UNUSEDPARAM -file "*aisrx_pkg.sv"
// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_1.v"
