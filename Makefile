# Assiniboine-AISRX build
#
# make test       what CI runs: model and unit tests, the bench, sign-off of the sources,
#                 the flow through routing with its checks, and equivalence
# make -j3 test   the same in lanes: the layout chain on the flow's 8 threads, the other checks one
#                 at a time beside it on up to 4, and once release 1.2 is routed, the capture
#                 cancel ECO and its layout checks beside the release 1.2 layout checks
# make signoff    every stage from a clean checkout, then the whole sign-off of release 1.2 and
#                 of the capture cancel ECO (release 1.3), with the project's checks on both layouts
# make eco        the capture cancel ECO on the routed database of release 1.2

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
include eco/capture-cancel/eco.mk

# The flow's targets on one command line carry no order between them, so under make -j its make
# must still run them one at a time
ORFS += -j1

.PHONY: test lint model-test unit signoff-sources early check-floorplan layout-checks signoff

# Sources
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module aisrx $(RTL_FILES) $(SIM_MODELS)

model-test:
	@set -e; for test in model/tests/test_*.py; do echo "== $$test"; $(PYTHON) $$test; done

# One unit test after another, each make on its own without the job slots of make -j
unit:
	@set -e; for dir in tests/unit/*/; do echo "== $$dir"; mkdir -p $(BUILD)/unit/$$(basename $$dir); $(MAKE) -j1 -C $$dir; done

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
layout-checks: finish
	signoff run signoff/aisrx.toml --only constrained,exceptions,macros,grid,routing,slack,equiv --out $(BUILD)/signoff-layout

# Equivalence runs as a chain: the synthesized netlist against the RTL, then the final netlist
# against the synthesized one. Each proof fails the run unless it decides equal within its budget.
test: layout-checks layout equiv-final eco-layout-checks eco-equiv model-test unit early check-floorplan \
    signoff-sources bench eco-unit eco-sources equiv-synth

# Lanes of make -j3 test. The layout chain comes first in the list, so it starts at once. The other
# checks follow each other, with the builds behind them, so that each lane holds one job slot.
# The sign-off of the sources runs many simulations at once, so it comes during the ECO, which
# leaves most cores idle, ahead of the routed layout's own sign-off run. The third slot takes the
# synthesis of the patched RTL early, and once release 1.2 is finished, the capture cancel ECO and
# its sign-off subset, beside the release 1.2 subset: the two read different layouts and write to
# folders of their own. The equivalence proofs follow the other lane, in its slot, once it has
# ended. The order holds only with test as a goal, so that make bench alone does not wait for the
# unit tests.
ifneq ($(filter test,$(or $(MAKECMDGOALS),test)),)
unit: | model-test
early: | unit
check-floorplan: | early
signoff-sources: | check-floorplan
bench-build: | signoff-sources
eco-unit: | bench
eco-sources: | eco-unit
$(EQUIV_DIR)/synth/aisrx.v $(EQUIV_DIR)/in/ref.v: | eco-sources
equiv-synth: | synth
equiv-final: | finish equiv-synth
eco-equiv: | eco-sources equiv-final
endif

# Whole sign-off of release 1.2 and of the capture cancel ECO (release 1.3), each followed by the
# project's own checks on its layout
signoff: layout eco eco-picture
	signoff run signoff/aisrx.toml; status=$$?; \
	    $(MAKE) -k -j4 checks || status=1; \
	    signoff run $(ECO_CONFIG) || status=1; \
	    $(MAKE) -k eco-checks || status=1; \
	    exit $$status
