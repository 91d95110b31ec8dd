# Top-level testbench: every run in Verilator or in the four-state simulator, and its vectors

include tools/fourstate.mk

PYTHON ?= python3
BUILD ?= build
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

BENCH_DIR := $(BUILD)/bench
BENCH_FILES = $(RTL_FILES) $(shell cat tb/bench.f)
BENCH_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_RUNS = $(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"
BENCH_SEED ?= 1

.PHONY: bench bench-build bench-poppy cases

# Expected vectors and stimulus for the bench
cases:
	$(PYTHON) tests/gen_cases.py

$(BENCH_DIR)/bench.f: design.json tb/bench.f
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

bench-build: $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module aisrx_tb -j 4 \
	  --Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/bench.f -o aisrx_tb

# Each run prints its time. A run passes when its last line before the simulator's own report is BENCH PASS.
bench: bench-build
	@$(BENCH_RUNS) > $(BENCH_DIR)/runs.txt; total=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/aisrx_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  grep '^FIGURE\|^latency histogram' $(BENCH_DIR)/$$name.log | sed "s/^/  $$name: /" || true; \
	  printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$result"; \
	  if [ "$$result" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'all runs %.2f s, %d failed\n' "$$total" "$$failed"; \
	test $$failed -eq 0

# A failed assertion gives a nonzero exit, which fails the run too
bench-poppy: $(BENCH_DIR)/bench.f
	@$(BENCH_RUNS) > $(BENCH_DIR)/runs.txt; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  status=0; \
	  $(call FOURSTATE_SIM,$(BENCH_DIR)/bench.f,$(BENCH_SEED),$$args +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/$$name.fourstate.log 2>&1 || status=$$?; \
	  result=$$(grep '^BENCH' $(BENCH_DIR)/$$name.fourstate.log | tail -n 1); \
	  printf '%-28s exit %d  %s\n' "$$name" "$$status" "$$result"; \
	  if [ "$$result" != "BENCH PASS" ] || [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	printf '%d failed\n' "$$failed"; \
	test $$failed -eq 0

# Routed netlist: the latency run, with the block in functional mode (scan_en low, and test_mode
# low once the power-up reset has passed)

include tools/netlist_bench.mk

PDK_ROOT ?= /opt/pdk
BENCH_NETLIST ?= build/flow/results/sky130hd/aisrx/base/6_final.v
BENCH_DEF ?= $(BENCH_NETLIST:.v=.def)
BENCH_SPEF_DIR ?= build/checks/parasitics
NETLIST_DIR := $(BUILD)/netlist
NETLIST_TEST ?= latency
NETLIST_SEEDS ?= 4 5
NETLIST_ROUNDS ?= 42
CORNER ?= ss

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_CELLS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
VERILATOR_FLOPS := tb/models/sky130_fd_sc_hd__udp_dff.v

# The bench reads one size from the RTL package, which holds no logic
NETLIST_FILES = rtl/aisrx_pkg.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(BENCH_NETLIST) tb/aisrx_tb.sv
NETLIST_ARGS = +test=$(NETLIST_TEST) +seed=$$seed +rounds=$(NETLIST_ROUNDS) +period_ns=$(BENCH_PERIOD)

# With a clock tree the core reset is released 1 ns before a core clock edge at the pin, so the
# bench and the synchronizer agree on edge 0 (see core_reset_release in the bench)
SDF_ARGS = $(NETLIST_ARGS) +core_release_lead_ps=1000

.PHONY: netlist-inputs bench-netlist bench-netlist-verilator bench-netlist-sdf

# One run a seed: $(1) label, $(2) command, in which $$seed is the seed. A run passes on a zero
# exit with BENCH PASS as its last verdict.
define netlist_runs
	@mkdir -p $(NETLIST_DIR); failed=0; \
	for seed in $(NETLIST_SEEDS); do \
	  log=$(NETLIST_DIR)/$(1)_seed$$seed.log; status=0; start=$$(date +%s); \
	  $(2) > $$log 2>&1 || status=$$?; \
	  result=$$(grep '^BENCH' $$log | tail -n 1); \
	  grep '^reset rounds\|^latency histogram\|^FIGURE' $$log | sed "s/^/  $(1), seed $$seed: /"; \
	  printf '%s, seed %s: %d s, exit %d, %s\n' $(1) $$seed $$(( $$(date +%s) - start )) $$status "$$result"; \
	  if [ "$$result" != "BENCH PASS" ] || [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	printf '%s: %d of %d runs failed\n' $(1) $$failed $(words $(NETLIST_SEEDS)); \
	test $$failed -eq 0
endef

netlist-inputs:
	@test -f $(BENCH_NETLIST) || { echo "no netlist $(BENCH_NETLIST)"; exit 1; }

# Unit delay in the four-state simulator
bench-netlist: netlist-inputs
	$(call netlist_runs,unit,$(call netlist_bench_unit,$(NETLIST_CELLS),$(NETLIST_FILES),$$seed,$(NETLIST_ARGS)))

# Zero delay in Verilator, from random register values. The build takes about 25 minutes on
# 4 threads. The flip-flops come from our own nonblocking models, listed ahead of the kit's
# primitives: with the kit's UDPs the bench sampled some ports after the edge that changed them.
$(NETLIST_DIR)/verilator/aisrx_tb: $(BENCH_NETLIST) tb/aisrx_tb.sv $(VERILATOR_FLOPS) | netlist-inputs
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module aisrx_tb -j 4 \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(@D) -o aisrx_tb \
	  $(VERILATOR_FLOPS) $(NETLIST_CELLS) $(NETLIST_FILES) > $(NETLIST_DIR)/verilator.log 2>&1 || { tail -5 $(NETLIST_DIR)/verilator.log; exit 1; }

bench-netlist-verilator: $(NETLIST_DIR)/verilator/aisrx_tb
	$(call netlist_runs,verilator,$(NETLIST_DIR)/verilator/aisrx_tb +verilator+rand+reset+2 +verilator+seed+$$seed $(NETLIST_ARGS))

# Routed delays of one corner (CORNER=ss or ff), from the layout and its extracted parasitics
$(NETLIST_DIR)/sdf/%.sdf: $(BENCH_DEF) $(BENCH_SPEF_DIR)/%.spef scripts/write_sdf.tcl scripts/layout_views.tcl
	@mkdir -p $(@D)
	DEF=$(BENCH_DEF) MODE=func CORNER=$* SPEF=$(BENCH_SPEF_DIR)/$*.spef SDF_OUT=$@.new \
	    openroad -exit -no_init -threads 1 scripts/write_sdf.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.new $@

# The runs with delays, then a count of the timing violations after the power-up reset (the first
# microsecond), at synchronizer first stages and elsewhere
SDF_FILE = $(NETLIST_DIR)/sdf/$(CORNER).sdf
SDF_CHECKS = $(NETLIST_DIR)/sdf_$(CORNER)_seed$$seed.tchk

bench-netlist-sdf: netlist-inputs $(NETLIST_DIR)/sdf/$(CORNER).sdf
	$(call netlist_runs,sdf_$(CORNER),$(call netlist_bench_sdf,$(NETLIST_CELLS),$(NETLIST_FILES),$$seed,$(SDF_FILE),$(SDF_CHECKS),$(SDF_ARGS)))
	@for seed in $(NETLIST_SEEDS); do \
	  awk -F'\t' -v seed=$$seed 'NR > 1 && $$1 >= 1000000 { if ($$2 ~ /\.meta/) first++; else { other++; names[$$2 " " $$4]++ } } \
	    END { printf "sdf_$(CORNER), seed %s: %d timing violations at synchronizer first stages, %d elsewhere\n", seed, first, other; \
	          for (name in names) print "  " name, names[name] }' $(SDF_CHECKS); \
	done
