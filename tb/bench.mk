# Top-level testbench: every run in Verilator or in the four-state simulator, and its vectors

include tools/fourstate.mk

PYTHON ?= python3
BUILD ?= build
# A patched copy of the sources (eco/) runs with its own design.json, file list and bench
BENCH_DESIGN ?= design.json
BENCH_LIST ?= tb/bench.f
BENCH_TB ?= tb/aisrx_tb.sv
BENCH_PKG ?= rtl/aisrx_pkg.sv
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")

BENCH_DIR := $(BUILD)/bench
BENCH_FILES = $(RTL_FILES) $(shell cat $(BENCH_LIST))
BENCH_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
BENCH_RUNS = $(PYTHON) -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))"
BENCH_SEED ?= 1

.PHONY: bench bench-build bench-fourstate cases

# Expected vectors and stimulus for the bench
cases:
	$(PYTHON) tests/gen_cases.py

$(BENCH_DIR)/bench.f: $(BENCH_DESIGN) $(BENCH_LIST)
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
bench-fourstate: $(BENCH_DIR)/bench.f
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

# Routed netlist: the bench with the block in functional mode (scan_en low, and test_mode low once
# the power-up reset has passed)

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
NETLIST_FILES = $(BENCH_PKG) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(BENCH_NETLIST) $(BENCH_TB)
NETLIST_ARGS = +test=$(NETLIST_TEST) +seed=$$seed +rounds=$(NETLIST_ROUNDS) +period_ns=$(BENCH_PERIOD)

# With a clock tree the core reset is released 1 ns before a core clock edge at the pin, so the
# bench and the synchronizer agree on edge 0 (see core_reset_release in the bench)
SDF_ARGS = $(NETLIST_ARGS) +core_release_lead_ps=1000

# Runs of the bench list by name (latency_seed4) and the seeds of its latency runs
BENCH_RUN_NAMES := $(shell $(BENCH_RUNS) | sed -e 's/+test=//' -e 's/ +seed=/_seed/' -e 's/[ +=]/_/g')
LATENCY_SEEDS := $(shell $(BENCH_RUNS) | sed -n 's/^+test=latency +seed=\([0-9]*\)$$/\1/p')

.PHONY: netlist-inputs bench-netlist bench-netlist-verilator bench-netlist-verilator-all
.PHONY: bench-netlist-sdf bench-netlist-sdf-ss bench-netlist-sdf-ff bench-netlist-all bench-netlist-fault

# One run: $(1) log, $(2) command. The run passes on a zero exit with BENCH PASS as its last
# verdict, and counts in failed otherwise. The exit and the time go to the end of the log.
define netlist_run
	status=0; start=$$(date +%s); \
	$(2) < /dev/null > $(1) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "netlist run: exit $$status after $$seconds s" >> $(1); \
	result=$$(grep '^BENCH' $(1) | tail -n 1); \
	run_name=$$(basename $(1) .log); \
	grep '^reset rounds\|^latency histogram\|^FIGURE' $(1) | sed "s/^/  $$run_name: /"; \
	printf '%s: %d s, exit %d, %s\n' $$run_name $$seconds $$status "$$result"; \
	if [ "$$result" != "BENCH PASS" ] || [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi
endef

# NETLIST_TEST with each seed of NETLIST_SEEDS: $(1) label, $(2) command, in which $$seed is the seed
define netlist_runs
	@mkdir -p $(NETLIST_DIR); failed=0; \
	for seed in $(NETLIST_SEEDS); do \
	  $(call netlist_run,$(NETLIST_DIR)/$(1)_$(NETLIST_TEST)_seed$$seed.log,$(2)); \
	done; \
	printf '%s: %d of %d runs failed\n' $(1) $$failed $(words $(NETLIST_SEEDS)); \
	test $$failed -eq 0
endef

netlist-inputs:
	@test -f $(BENCH_NETLIST) || { echo "no netlist $(BENCH_NETLIST)"; exit 1; }

# Content keys of the inputs, so that a netlist or layout given by another path rebuilds even when
# its files are older than the last build
$(NETLIST_DIR)/netlist.key: FORCE | netlist-inputs
	$(call content_key,$@,$(BENCH_NETLIST) $(BENCH_TB) $(VERILATOR_FLOPS),$(BENCH_NETLIST))

.PRECIOUS: $(NETLIST_DIR)/sdf/%.key

$(NETLIST_DIR)/sdf/%.key: FORCE
	$(call content_key,$@,$(BENCH_DEF) $(BENCH_SPEF_DIR)/$*.spef scripts/write_sdf.tcl scripts/layout_views.tcl,$(BENCH_DEF))

# Unit delay in the four-state simulator
bench-netlist: netlist-inputs
	$(call netlist_runs,unit,$(call netlist_bench_unit,$(NETLIST_CELLS),$(NETLIST_FILES),$$seed,$(NETLIST_ARGS)))

# Zero delay in Verilator, from random register values. The build takes 15 to 25 minutes on
# 4 threads. The flip-flops come from our own nonblocking models, listed ahead of the kit's
# primitives: with the kit's UDPs the bench sampled some ports after the edge that changed them.
$(NETLIST_DIR)/verilator/aisrx_tb: $(NETLIST_DIR)/netlist.key
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module aisrx_tb -j 4 \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(@D) -o aisrx_tb \
	  $(VERILATOR_FLOPS) $(NETLIST_CELLS) $(NETLIST_FILES) > $(NETLIST_DIR)/verilator.log 2>&1 || { tail -5 $(NETLIST_DIR)/verilator.log; exit 1; }; \
	echo "verilator build of $(BENCH_NETLIST): $$(( $$(date +%s) - start )) s" | tee $(NETLIST_DIR)/verilator.runtime

VERILATOR_BENCH = $(NETLIST_DIR)/verilator/aisrx_tb +verilator+rand+reset+2 +verilator+seed+$$seed

bench-netlist-verilator: $(NETLIST_DIR)/verilator/aisrx_tb
	$(call netlist_runs,verilator,$(VERILATOR_BENCH) $(NETLIST_ARGS))

# Every run of the bench list, each with its own plusargs. The random register values take the
# run's seed, or 1 where the run has none, as the bench does.
bench-netlist-verilator-all: $(NETLIST_DIR)/verilator/aisrx_tb
	@$(BENCH_RUNS) > $(NETLIST_DIR)/runs.txt; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+test=//' -e 's/ +seed=/_seed/' -e 's/[ +=]/_/g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  $(call netlist_run,$(NETLIST_DIR)/verilator_$$name.log,$(VERILATOR_BENCH) $$args +period_ns=$(BENCH_PERIOD)); \
	done < $(NETLIST_DIR)/runs.txt; \
	printf 'verilator: %d of %d runs failed\n' $$failed $$(wc -l < $(NETLIST_DIR)/runs.txt); \
	test $$failed -eq 0

# Routed delays of one corner (CORNER=ss or ff), from the layout and its extracted parasitics. The
# timer only warns about SPEF nets or pins that the DEF lacks, so any such warning fails the rule.
$(NETLIST_DIR)/sdf/%.sdf: $(NETLIST_DIR)/sdf/%.key
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	DEF=$(BENCH_DEF) MODE=func CORNER=$* SPEF=$(BENCH_SPEF_DIR)/$*.spef SDF_OUT=$@.new \
	    openroad -exit -no_init -threads 1 scripts/write_sdf.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; exit 1; }; \
	echo "sdf $* of $(BENCH_DEF): $$(( $$(date +%s) - start )) s" | tee $(@D)/$*.runtime
	@if grep -q '\.spef line' $(@D)/$*.log; then \
	  grep -m 3 '\.spef line' $(@D)/$*.log; \
	  echo "sdf $*: $$(grep -c '\.spef line' $(@D)/$*.log) warnings on the parasitics, which do not match $(BENCH_DEF)"; \
	  exit 1; \
	fi
	mv $@.new $@

# The runs with delays of corner $(1), then a count of the timing violations after the power-up
# reset (the first microsecond), at synchronizer first stages and elsewhere
define sdf_runs
	$(call netlist_runs,sdf_$(1),$(call netlist_bench_sdf,$(NETLIST_CELLS),$(NETLIST_FILES),$$seed,$(NETLIST_DIR)/sdf/$(1).sdf,$(NETLIST_DIR)/sdf_$(1)_seed$$seed.tchk,$(SDF_ARGS)))
	@for seed in $(NETLIST_SEEDS); do \
	  awk -F'\t' -v seed=$$seed 'NR > 1 && $$1 >= 1000000 { if ($$2 ~ /\.meta/) first++; else { other++; names[$$2 " " $$4]++ } } \
	    END { printf "sdf_$(1), seed %s: %d timing violations at synchronizer first stages, %d elsewhere\n", seed, first, other; \
	          for (name in names) print "  " name, names[name] }' $(NETLIST_DIR)/sdf_$(1)_seed$$seed.tchk; \
	done
endef

bench-netlist-sdf: netlist-inputs $(NETLIST_DIR)/sdf/$(CORNER).sdf
	$(call sdf_runs,$(CORNER))

bench-netlist-sdf-ss: netlist-inputs $(NETLIST_DIR)/sdf/ss.sdf
	$(call sdf_runs,ss)

bench-netlist-sdf-ff: netlist-inputs $(NETLIST_DIR)/sdf/ff.sdf
	$(call sdf_runs,ff)

# Every netlist run: the latency runs in unit delay and with the routed delays at ss and ff, and
# the whole bench list in Verilator, then one table. The groups run even when one fails (make -j2
# runs two at a time), and a run without a log counts as failed.
NETLIST_ALL_ROWS = $(foreach seed,$(LATENCY_SEEDS),unit:$(NETLIST_DIR)/unit_latency_seed$(seed).log) \
    $(foreach corner,ss ff,$(foreach seed,$(LATENCY_SEEDS),sdf_$(corner):$(NETLIST_DIR)/sdf_$(corner)_latency_seed$(seed).log)) \
    $(foreach name,$(BENCH_RUN_NAMES),verilator:$(NETLIST_DIR)/verilator_$(name).log)

bench-netlist-all: netlist-inputs
	@test -n "$(LATENCY_SEEDS)" -a -n "$(BENCH_RUN_NAMES)" || { echo "no latency runs or no runs in design.json"; exit 1; }
	@rm -f $(foreach row,$(NETLIST_ALL_ROWS),$(lastword $(subst :, ,$(row))))
	-@$(MAKE) --no-print-directory -k NETLIST_TEST=latency NETLIST_SEEDS="$(LATENCY_SEEDS)" \
	    bench-netlist-verilator-all bench-netlist bench-netlist-sdf-ss bench-netlist-sdf-ff
	@$(PYTHON) scripts/netlist_summary.py --out $(NETLIST_DIR)/summary.txt $(NETLIST_ALL_ROWS)

# A copy of the netlist with two lane data pins swapped must fail the bench: the target passes only
# when every run ends in BENCH FAIL. A run that stops without a verdict proves nothing and fails it.
# FAULT_SIM=verilator runs the copy in its own zero-delay build instead of unit delay.
FAULT_NETS ?= lane2_data[3] lane2_data[4]
FAULT_SIM ?= unit
FAULT_DIR = $(NETLIST_DIR)/fault
FAULT_NETLIST = $(FAULT_DIR)/6_final.v
FAULT_FILES = $(subst $(BENCH_NETLIST),$(FAULT_NETLIST),$(NETLIST_FILES))
FAULT_RUN_unit = $(call netlist_bench_unit,$(NETLIST_CELLS),$(FAULT_FILES),$$seed,$(NETLIST_ARGS))
FAULT_RUN_verilator = $(FAULT_DIR)/netlist/verilator/aisrx_tb +verilator+rand+reset+2 +verilator+seed+$$seed $(NETLIST_ARGS)

bench-netlist-fault: netlist-inputs
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) scripts/netlist_fault.py $(BENCH_NETLIST) $(FAULT_NETLIST) $(FAULT_NETS)
	$(if $(filter verilator,$(FAULT_SIM)),$(MAKE) --no-print-directory BUILD=$(FAULT_DIR) BENCH_NETLIST=$(FAULT_NETLIST) $(FAULT_DIR)/netlist/verilator/aisrx_tb)
	@failed=0; \
	for seed in $(NETLIST_SEEDS); do \
	  log=$(NETLIST_DIR)/fault_$(FAULT_SIM)_$(NETLIST_TEST)_seed$$seed.log; \
	  $(call netlist_run,$$log,$(FAULT_RUN_$(FAULT_SIM))); \
	  grep -m 3 '^ERROR' $$log | sed 's/^/  /'; \
	  case "$$result" in "BENCH FAIL"*) ;; *) echo "fault, seed $$seed: not caught"; exit 1;; esac; \
	done; \
	printf 'fault: caught in %d of %d runs\n' $$failed $(words $(NETLIST_SEEDS))
