# Assiniboine-AISRX build
#
# make test       what CI runs: model tests, unit tests, bench, sign-off of the sources,
#                 synthesis, placement, floorplan check and the early sign-off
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
include tb/bench.mk
include scripts/checks.mk

.PHONY: test lint model-test unit signoff-sources early check-floorplan signoff

# Sources
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module aisrx $(RTL_FILES) $(SIM_MODELS)

model-test:
	@set -e; for test in model/tests/test_*.py; do echo "== $$test"; $(PYTHON) $$test; done

unit:
	@set -e; for dir in tests/unit/*/; do echo "== $$dir"; $(MAKE) -C $$dir; done

# Sign-off of the sources: lock, design and bench
signoff-sources:
	signoff run signoff/aisrx.toml --only lock,design,bench

# Early sign-off on the placed design
early: $(PLACED_DEF)
	signoff run signoff/aisrx.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

test: model-test unit bench signoff-sources place check-floorplan early

# Whole sign-off, then the project's own checks of what the sign-off does not measure
signoff: layout
	signoff run signoff/aisrx.toml; status=$$?; $(MAKE) -k -j4 checks || status=1; exit $$status
