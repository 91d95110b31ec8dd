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
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed "s/^/  $$name: /" || true; \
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
