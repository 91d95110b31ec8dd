# Four-state simulator for the testbench on the routed netlist, for tb/bench.mk

NETLIST_BENCH_EXE ?= poppy
NETLIST_BENCH_THREADS ?= 4
NETLIST_BENCH_FLAGS = sim --no-assert --timescale 1ns/1ps --threads $(NETLIST_BENCH_THREADS) --top aisrx_tb

# Functional cell models, one unit of delay in each flip-flop and none in the clock tree cells
# $(call netlist_bench_unit,CELL_FILES,FILES,SEED,PLUSARGS)
netlist_bench_unit = $(NETLIST_BENCH_EXE) $(NETLIST_BENCH_FLAGS) -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' \
    $(addprefix -v ,$(1)) --seed $(3) $(2) $(4)

# Timing cell models with the routed delays, and the SRAM model timed at its ports. Timing checks
# only report: a synchronizer first stage is meant to see setup and hold violations, and a
# notifier would turn each into an unknown that no circuit shows.
# $(call netlist_bench_sdf,CELL_FILES,FILES,SEED,SDF,CHECK_REPORT,PLUSARGS)
netlist_bench_sdf = $(NETLIST_BENCH_EXE) $(NETLIST_BENCH_FLAGS) -DUNIT_DELAY= $(addprefix -v ,$(1)) \
    -sdf max:aisrx_tb.dut=$(4) -sdf_macro sky130_sram_2kbyte_1rw1r_32x512_8 +neg_tchk +no_notifier \
    -tchk_report $(5) --seed $(3) $(2) $(6)
