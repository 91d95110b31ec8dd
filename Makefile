# Assiniboine-AISRX build
#
# make test       what CI runs: model and unit tests, the bench, sign-off of the sources,
#                 the flow through routing with its checks, and equivalence
# make signoff    every stage from a clean checkout, then the whole sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := test

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := build

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk
include scripts/checks.mk

.PHONY: test lint model-test unit signoff-sources early check-floorplan layout-checks signoff

# Sources
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module aisrx $(RTL_FILES) $(SIM_MODELS)

model-test:
	@set -e; for test in model/tests/test_*.py; do echo "== $$test"; $(PYTHON) $$test; done

unit:
	@set -e; for dir in tests/unit/*/; do echo "== $$dir"; mkdir -p $(BUILD)/unit/$$(basename $$dir); $(MAKE) -C $$dir; done

# Sign-off of the sources: lock, design, bench, coverage and mutants
signoff-sources:
	signoff run signoff/aisrx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-sources

# Early sign-off of the constraints and taps on the placed design
early: place
	signoff run signoff/aisrx.toml --early $(PLACED_DEF)

check-floorplan: place
	$(FLOORPLAN_CHECK)

# The routed layout against the constraints: unconstrained endpoints, unmatched constraints,
# illegal macros, open supplies, unrouted nets, router DRC and slack, with the pending list, and
# the final netlist against the synthesized one
layout-checks: layout
	signoff run signoff/aisrx.toml --only constrained,exceptions,macros,grid,routing,slack,equiv --out $(BUILD)/signoff-layout

# Equivalence runs as a chain: the synthesized netlist against the RTL, then the final netlist
# against the synthesized one. Each proof fails the run unless it decides equal within its budget.
test: model-test unit bench signoff-sources early check-floorplan layout-checks equiv-synth equiv-final

# Whole sign-off, then the project's own checks of what the sign-off does not measure
signoff: layout
	signoff run signoff/aisrx.toml; status=$$?; $(MAKE) -k -j4 checks || status=1; exit $$status
