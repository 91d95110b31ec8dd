# Release 1.3: the capture cancel, an ECO on the routed database of release 1.2.
# The patches of this folder go onto a copy of the sources under build/eco/src. That copy is
# synthesized, compared with the release's synthesis for the registers the patch changes, and
# flow/eco_cancel.tcl makes the same change on the release's final database.

ECO_PATCH_DIR := eco/capture-cancel
ECO_PATCHES := $(wildcard $(addprefix $(ECO_PATCH_DIR)/,rtl.patch model.patch tb.patch unit.patch))
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/aisrx-eco.toml
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/aisrx/eco
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v

.PHONY: eco-src eco-synth eco eco-picture eco-bench eco-unit eco-sources eco-layout-checks
.PHONY: eco-checks eco-bench-netlist-all eco-handoff eco-equiv

# Patched copy of the sources, whose design.json names the copy. The unit tests run inside it and
# reach the project's scripts from there.
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.mk tb/models/*.v model/aisrx/*.py model/tests/*.py \
    model/tools/*.py model/*.hex tests/unit/*/* tests/cases/* scripts/*.py scripts/*.tcl)) design.json $(ECO_PATCHES)

$(ECO_DIR)/src.key: FORCE
	$(call content_key,$@,$(ECO_SOURCE_FILES),)

$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SRC)
	set -e; for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) > $(ECO_DESIGN)
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/bench.f > $(ECO_DIR)/bench.f
	touch $@

eco-src: $(ECO_DIR)/src.done

# Synthesis of the patched RTL, with the release's script and settings
$(ECO_SYNTH_DIR)/key: FORCE $(ECO_DIR)/src.done $(KIT_VIEWS)
	$(call content_key,$@,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc) $(KIT_VIEWS),)

$(ECO_SYNTH_DIR)/done: $(ECO_SYNTH_DIR)/key
	@mkdir -p $(@D)
	@start=$$(date +%s); $(call synthesize,$(ECO_SYNTH_DIR),$(KIT_DIR)/$(SRAM).lib,$(ECO_RTL)) \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	    echo "synthesis of the patched RTL: $$(( $$(date +%s) - start )) s"
	sha256sum $(ECO_SYNTH_DIR)/aisrx.v > $@

eco-synth: $(ECO_SYNTH_DIR)/done

# Registers that the patch adds or changes
$(ECO_DIR)/changes.tsv: $(SYNTH_DIR)/done $(ECO_SYNTH_DIR)/done scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $(SYNTH_DIR)/aisrx.v $(ECO_SYNTH_DIR)/aisrx.v $@.new
	mv $@.new $@

# The ECO on the final database of release 1.2. flow/eco_cancel.tcl makes the change and gives the
# new cells first places beside their loads; flow/eco_sites.py moves each to the nearest site whose
# pins the other nets' wires leave free; flow/eco_hold.py holds every other net as special wiring
# in a scratch layout, in which flow/eco_route.tcl routes the touched nets; flow/eco_finish.tcl
# replays their wiring on the database, fills and times the changed cones. A miss there sizes up
# the new cells on it and sends the list back to the sites, once. Then the flow's finish and GDS
# for the eco variant of the flow, which reads its 5_route.odb.
ECO_LAYOUT_INPUTS = $(STAMPS)/finish.done $(ECO_DIR)/changes.tsv $(RESULTS)/scan_chains.tsv \
    flow/eco_cancel.tcl flow/eco_sites.py flow/eco_hold.py flow/eco_route.tcl flow/eco_finish.tcl \
    flow/config.mk flow/gds_pins.py scripts/extract_rc.tcl scripts/layout_views.tcl \
    tools/clock_routing.tcl tools/eco_routing.tcl \
    tools/tools.mk tools/layout.mk
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco ECO_START_DB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc
ECO_REPORTS := $(FLOW_WORK)/reports/sky130hd/aisrx/eco
ECO_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ECO_CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef:$(KIT_DIR)/$(SRAM).lef

$(STAMPS)/eco_cancel.key: FORCE $(STAMPS)/finish.done $(ECO_DIR)/changes.tsv
	$(call content_key,$@,$(ECO_LAYOUT_INPUTS),)

$(STAMPS)/eco_cancel.done: $(STAMPS)/eco_cancel.key
	@rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/5_5_resize.txt
	@start=$$(date +%s); \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_cancel.tcl) RUN_LOG_NAME_STEM=5_5_cancel \
	    ECO_CHANGES=$(abspath $(ECO_DIR)/changes.tsv) ECO_CHAINS_IN=$(RESULTS)/scan_chains.tsv \
	    ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv > $(FLOW_WORK)/eco_cancel.log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_WORK)/eco_cancel.log | tail -20; exit 1; }; \
	    touch $(ECO_RESULTS)/5_5_resize.txt; \
	    for round in 1 2; do \
	        $(PYTHON) flow/eco_sites.py $(ECO_TECH_LEF) $(ECO_CELL_LEFS) $(ECO_RESULTS)/5_5_placed.def \
	            $(ECO_RESULTS)/5_5_reroute.txt $(ECO_RESULTS)/5_5_new_cells.txt $(ECO_RESULTS)/5_5_resize.txt \
	            $(ECO_RESULTS)/5_5_sites.txt $(ECO_RESULTS)/5_5_sited.def > $(FLOW_WORK)/eco_sites.log 2>&1 \
	            || { tail -5 $(FLOW_WORK)/eco_sites.log; exit 1; }; \
	        $(PYTHON) flow/eco_hold.py hold $(ECO_TECH_LEF) $(ECO_RESULTS)/5_5_sited.def \
	            $(ECO_RESULTS)/5_5_reroute.txt $(ECO_RESULTS)/5_5_scratch.def || exit 1; \
	        $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_5_route \
	            > $(FLOW_WORK)/eco_route.log 2>&1 \
	            || { grep -E "ERROR|Error" $(FLOW_WORK)/eco_route.log | tail -20; exit 1; }; \
	        $(PYTHON) flow/eco_hold.py check $(ECO_TECH_LEF) $(ECO_REPORTS)/5_5_cancel_drc.rpt \
	            $(ECO_RESULTS)/5_5_reroute.txt $(ECO_RESULTS)/5_5_sites.txt $(ECO_RESULTS)/5_5_sited.def \
	            $(ECO_RESULTS)/5_5_scratch_routed.def \
	            || exit 1; \
	        $(PYTHON) flow/eco_hold.py wires $(ECO_RESULTS)/5_5_scratch_routed.def $(ECO_RESULTS)/5_5_reroute.txt \
	            $(ECO_RESULTS)/5_5_wires.txt || exit 1; \
	        $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=5_5_finish \
	            ECO_ROUND=$$round ECO_CHANGES=$(abspath $(ECO_DIR)/changes.tsv) > $(FLOW_WORK)/eco_finish_step.log 2>&1 \
	            || { grep -E "ERROR|Error" $(FLOW_WORK)/eco_finish_step.log | tail -20; exit 1; }; \
	        test -f $(ECO_RESULTS)/5_route.odb && break; \
	    done; \
	    test -f $(ECO_RESULTS)/5_route.odb || { echo "ECO: no 5_route.odb written"; exit 1; }; \
	    echo "capture cancel ECO: $$(( $$(date +%s) - start )) s" | tee $(FLOW_WORK)/eco_cancel.runtime
	@start=$$(date +%s); \
	    $(ECO_ORFS) do-finish do-gds > $(FLOW_WORK)/eco_finish.log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_WORK)/eco_finish.log | tail -20; exit 1; }; \
	    echo "capture cancel ECO, finish and GDS: $$(( $$(date +%s) - start )) s"
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_RESULTS)/6_final.gds > $(FLOW_WORK)/eco_gds_pins.log 2>&1
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/report_clocks.tcl) RUN_LOG_NAME_STEM=6_clocks \
	    CLOCK_REPORT_STAGE=6_final > $(FLOW_WORK)/eco_final_clocks.log 2>&1
	sha256sum $(ECO_FINAL_DEF) $(ECO_RESULTS)/6_final.gds > $@

eco: $(STAMPS)/eco_cancel.done $(ECO_SYNTH_DIR)/done

$(STAMPS)/eco_picture.done: $(STAMPS)/eco_cancel.done flow/picture_routed.tcl
	DEF=$(ECO_FINAL_DEF) KIT_DIR=$(KIT_DIR) PICTURE_DIR=$(FLOW_WORK)/pictures-eco QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture_routed.tcl > $(FLOW_WORK)/eco_picture.log 2>&1
	sha256sum $(FLOW_WORK)/pictures-eco/routed.png > $@

eco-picture: $(STAMPS)/eco_picture.done

# The bench and unit tests on the patched copy
ECO_BENCH_VARS = BUILD=$(ECO_DIR) BENCH_DESIGN=$(ECO_DESIGN) BENCH_LIST=$(ECO_DIR)/bench.f \
    BENCH_TB=$(ECO_SRC)/tb/aisrx_tb.sv BENCH_PKG=$(ECO_SRC)/rtl/aisrx_pkg.sv RTL_FILES="$(ECO_RTL)"

eco-bench: $(ECO_DIR)/src.done
	$(MAKE) --no-print-directory $(ECO_BENCH_VARS) bench

eco-unit: $(ECO_DIR)/src.done
	@set -e; for dir in $(ECO_SRC)/tests/unit/*/; do \
	    echo "== $$dir"; mkdir -p $(ECO_SRC)/build/unit/$$(basename $$dir); $(MAKE) -j1 -C $$dir; \
	done

# Sign-off of the patched sources: lock, design and bench, as CI runs them
eco-sources: $(ECO_DIR)/src.done
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff-sources

# The ECO's routing, slack in both modes and its frozen start, as CI runs them. The whole
# sign-off of the configuration runs in make signoff.
eco-layout-checks: eco
	signoff run $(ECO_CONFIG) --only routing,slack,frozen \
	    --out $(ECO_DIR)/signoff-layout

# The project's own checks on the ECO's layout, with the patched RTL and its synthesis
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_DIR)/checks FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
    SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.tsv XPROP_SYNTH=$(ECO_SYNTH_DIR)/aisrx.v \
    CHECK_RTL="$(ECO_RTL)" EQUIV_RTL="$(ECO_RTL)" EQUIV_DIR=$(shell realpath -m $(ECO_DIR))/equiv \
    EQUIV_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/aisrx.v EQUIV_NETLIST=$(ECO_FINAL_NETLIST)

eco-checks: eco
	$(MAKE) --no-print-directory -k -j4 $(ECO_CHECK_VARS) checks

# The bench's netlist runs on the ECO's final netlist, with the patched bench and the ECO's
# parasitics
eco-bench-netlist-all: eco
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_DIR)/checks/parasitics/ss.spef $(ECO_DIR)/checks/parasitics/ff.spef
	$(MAKE) --no-print-directory $(ECO_BENCH_VARS) BENCH_NETLIST=$(ECO_FINAL_NETLIST) \
	    BENCH_SPEF_DIR=$(ECO_DIR)/checks/parasitics bench-netlist-all

# Both equivalence steps for the ECO: the patched RTL against its synthesis, then the ECO's final
# netlist against that synthesis
ECO_EQUIV_VARS = EQUIV_RTL="$(ECO_RTL)" EQUIV_DIR=$(shell realpath -m $(ECO_DIR))/equiv \
    EQUIV_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/aisrx.v EQUIV_NETLIST=$(ECO_FINAL_NETLIST)

eco-equiv: eco
	$(MAKE) --no-print-directory $(ECO_EQUIV_VARS) equiv
