# Four-state simulator for the project's own checks in scripts/checks.mk

CHECK_SIM_EXE ?= poppy
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The design's own assertions are dropped: before the first reset they see unknown state and
# fire, and these runs judge only what the testbench checks
CHECK_SIM_FLAGS := sim --no-assert --timescale 1ns/1ps --threads 4

# Netlists run with the kit's functional cell models and no timing. Each flip-flop gets one unit
# of delay while the clock tree cells get none, so a flop never sees its neighbour's new value at
# the same clock edge.
NETLIST_SIM_FLAGS := -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' \
    -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v

# $(call rtl_sim,TOP,SEED,FILES)
rtl_sim = $(CHECK_SIM_EXE) $(CHECK_SIM_FLAGS) --seed $(2) --top $(1) $(3)

# $(call netlist_sim,TOP,SEED,FILES,INCLUDE_DIR)
netlist_sim = $(CHECK_SIM_EXE) $(CHECK_SIM_FLAGS) $(NETLIST_SIM_FLAGS) --seed $(2) --top $(1) \
    $(if $(4),+incdir+$(4)) $(3)
