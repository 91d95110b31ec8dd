# Synthesis, floorplan, placement, clock tree, routing, ECO, GDS and pictures.
# A stage runs again only when the content of its inputs changed: each stage has a key file
# (hash of its inputs), rewritten only when the hash changes, and a done file that holds the
# hash of its result, which is an input of the next stage.

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3

include tools/layout.mk

SYNTH_DIR ?= $(abspath build/synth)
FLOW_WORK ?= $(abspath build/flow)
KIT_DIR := $(FLOW_WORK)/kit
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/sky130hd/aisrx/base
REPORTS := $(FLOW_WORK)/reports/sky130hd/aisrx/base
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SYNTH_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

PLACED_DEF := $(RESULTS)/3_place.def
FLOORPLAN_CHECK = DEF=$(PLACED_DEF) KIT_DIR=$(KIT_DIR) openroad -exit -no_init scripts/check_floorplan.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
    SYNTH_DIR=$(SYNTH_DIR) KIT_DIR=$(KIT_DIR) OPENROAD_EXE=$(LAYOUT_EXE)

# Writes $(1) with the hash of the files $(2) and the text $(3), only when that hash changed
define content_key
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do echo "$$file"; cat "$$file"; done; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: synth floorplan place picture cts grt route routed-repair finish gds routed-picture layout
.PHONY: FORCE
FORCE:

# Run-time SRAM views: the Liberty without the 0.04 ns pin slew limit, the LEF with gate areas
# on its inputs
$(KIT_DIR)/$(SRAM).lib: $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# Gate area behind each input pin, from flow/sram_antenna.tsv, which flow/sram_antenna.py
# extracts from the macro's GDS
$(KIT_DIR)/$(SRAM).lef: $(SRAM_VIEWS)/lef/$(SRAM).lef flow/sram_antenna.tsv
	@mkdir -p $(@D)
	awk 'FNR == NR { if ($$1 !~ /^#/) { gate[$$1] = $$2; diff[$$1] = $$3 }; next } \
	    $$1 == "PIN" { pin = $$2 } \
	    /DIRECTION INPUT/ { \
	        if (!(pin in gate)) { print "no antenna figures for " pin > "/dev/stderr"; failed = 1; exit 1 } \
	        print; print "      ANTENNAGATEAREA " gate[pin] " ;"; \
	        if (diff[pin] > 0) print "      ANTENNADIFFAREA " diff[pin] " ;"; \
	        used++; next } \
	    { print } \
	    END { if (!failed && used != length(gate)) { print used " input pins for " length(gate) " table rows" > "/dev/stderr"; exit 1 } }' \
	    flow/sram_antenna.tsv $< > $@ || { rm -f $@; exit 1; }

KIT_VIEWS := $(KIT_DIR)/$(SRAM).lib $(KIT_DIR)/$(SRAM).lef

# Synthesis
SYNTH_INPUTS = $(SYNTH_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc) $(KIT_VIEWS)

$(SYNTH_DIR)/key: FORCE $(KIT_VIEWS)
	$(call content_key,$@,$(SYNTH_INPUTS),$(SYNTH_RTL))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/key
	@mkdir -p $(@D)
	@echo "synthesis: $(words $(SYNTH_RTL)) source files"
	@start=$$(date +%s); $(call synthesize,$(SYNTH_DIR),$(KIT_DIR)/$(SRAM).lib,$(SYNTH_RTL)) \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	    echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/runtime.txt
	sha256sum $(SYNTH_DIR)/aisrx.v > $@

synth: $(SYNTH_DIR)/done

# Standard-cell area of the netlist, from which the outline sizes the die
$(SYNTH_DIR)/cell_area.txt: $(SYNTH_DIR)/done flow/outline.tcl
	PDK_ROOT=$(PDK_ROOT) tclsh flow/outline.tcl cells $(SYNTH_DIR)/aisrx.v > $@.new && mv $@.new $@
	@cat $@

# Floorplan: netlist into the database, outline, keep-out, scan swap, fence, macros, taps, grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/done $(SYNTH_DIR)/cell_area.txt flow/config.mk flow/layer_rc.tcl flow/outline.tcl flow/pins.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
    flow/layers.tcl $(wildcard constraints/*.sdc) tools/tools.mk $(KIT_VIEWS)

$(STAMPS)/floorplan.key: FORCE $(SYNTH_DIR)/done $(SYNTH_DIR)/cell_area.txt
	$(call content_key,$@,$(FLOORPLAN_INPUTS),)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	@start=$$(date +%s); \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan > $(FLOW_WORK)/floorplan.log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_WORK)/floorplan.log | tail -20; exit 1; }; \
	    echo "floorplan: $$(( $$(date +%s) - start )) s" | tee $(FLOW_WORK)/floorplan.runtime
	sha256sum $(RESULTS)/2_floorplan.odb > $@

floorplan: $(STAMPS)/floorplan.done

# Placement: global and detailed placement, repair, then a DEF for the open tools and sign-off
PLACE_INPUTS = $(STAMPS)/floorplan.done flow/config.mk flow/layers.tcl flow/write_def.tcl \
    flow/global_place.tcl flow/mac_pull.tcl flow/read_registers.tcl flow/sram_outputs.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
    flow/fence_join.tcl flow/place_repair.tcl flow/reset_tree.tcl flow/outline.tcl flow/report_place.tcl tools/tools.mk

$(STAMPS)/place.key: FORCE $(STAMPS)/floorplan.done
	$(call content_key,$@,$(PLACE_INPUTS),)

$(STAMPS)/place.done: $(STAMPS)/place.key
	@start=$$(date +%s); \
	    $(ORFS) do-place do-3_6_place_repair_timing > $(FLOW_WORK)/place.log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_WORK)/place.log | tail -20; exit 1; }; \
	    echo "placement: $$(( $$(date +%s) - start )) s" | tee $(FLOW_WORK)/place.runtime
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT_DIR) $(LAYOUT_EXE) -exit -threads 8 flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
	RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT_DIR) REPORTS_DIR=$(REPORTS) CONSTRAINTS_DIR=$(abspath constraints) \
	    $(LAYOUT_EXE) -exit -threads 8 flow/report_place.tcl > $(FLOW_WORK)/report_place.log 2>&1
	sha256sum $(PLACED_DEF) $(RESULTS)/3_place.odb > $@

place: $(STAMPS)/place.done

$(PLACED_DEF): $(STAMPS)/place.done

# Picture of the placed layout and of its estimated congestion
$(STAMPS)/picture.key: FORCE $(STAMPS)/place.done
	$(call content_key,$@,$(STAMPS)/place.done flow/picture.tcl,)

$(STAMPS)/picture.done: $(STAMPS)/picture.key
	DEF=$(PLACED_DEF) KIT_DIR=$(KIT_DIR) PICTURE_DIR=$(FLOW_WORK)/pictures QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	sha256sum $(FLOW_WORK)/pictures/placed.png > $@

picture: $(STAMPS)/picture.done

# Later stages: each runs the flow's steps from the database that the stage before left.
# $(1) stage, $(2) what it prints while running, $(3) the flow's targets
define layout_stage
	@start=$$(date +%s); \
	    $(ORFS) $(3) > $(FLOW_WORK)/$(1).log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_WORK)/$(1).log | tail -20; exit 1; }; \
	    echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(FLOW_WORK)/$(1).runtime
endef

# Clock tree: trunk, trees, port budgets against the tree, setup and hold repair
CTS_INPUTS = $(STAMPS)/place.done flow/config.mk flow/outline.tcl flow/clock_tree.tcl flow/clock_taps.tcl flow/clock_gates.tcl \
    flow/cts_repair.tcl flow/report_clocks.tcl flow/detail_place.tcl $(wildcard constraints/*.sdc) tools/tools.mk tools/layout.mk

$(STAMPS)/cts.key: FORCE $(STAMPS)/place.done
	$(call content_key,$@,$(CTS_INPUTS),)

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(call layout_stage,cts,clock tree,do-cts)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_clocks.tcl) RUN_LOG_NAME_STEM=4_clocks \
	    CLOCK_REPORT_STAGE=4_cts > $(FLOW_WORK)/cts_clocks.log 2>&1
	sha256sum $(RESULTS)/4_cts.odb > $@

cts: $(STAMPS)/cts.done

# Global route, its repair and the antenna repair. Detailed routing starts only from a global
# route without overflow, which the router refuses otherwise.
GRT_INPUTS = $(STAMPS)/cts.done flow/config.mk flow/global_route.tcl flow/antennas.tcl flow/mcon_keepout.tcl tools/clock_routing.tcl tools/tools.mk tools/layout.mk

$(STAMPS)/grt.key: FORCE $(STAMPS)/cts.done
	$(call content_key,$@,$(GRT_INPUTS),)

$(STAMPS)/grt.done: $(STAMPS)/grt.key
	$(call layout_stage,grt,global route,do-grt)
	sha256sum $(RESULTS)/5_1_grt.odb > $@

grt: $(STAMPS)/grt.done

# Detailed route on met1 to met4, antenna repair after it, filler cells
ROUTE_INPUTS = $(STAMPS)/grt.done flow/config.mk tools/clock_routing.tcl tools/tools.mk tools/layout.mk

$(STAMPS)/route.key: FORCE $(STAMPS)/grt.done
	$(call content_key,$@,$(ROUTE_INPUTS),)

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(call layout_stage,route,detailed route,do-5_2_route do-5_3_fillcell)
	sha256sum $(RESULTS)/5_3_fillcell.odb > $@

route: $(STAMPS)/route.done

# ECO on the routed database: the last timing and antenna repairs, re-run from the routed
# database every time, so it writes 5_route.odb, which the finish reads
export ECO_REPAIR_TCL ?= $(abspath tools/eco_repair.tcl)
ECO_INPUTS = $(STAMPS)/route.done flow/config.mk flow/eco.tcl tools/eco_repair.tcl tools/tools.mk tools/layout.mk

$(STAMPS)/eco.key: FORCE $(STAMPS)/route.done
	$(call content_key,$@,$(ECO_INPUTS),)

$(STAMPS)/eco.done: $(STAMPS)/eco.key
	$(call layout_stage,eco,ECO,run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco)
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	sha256sum $(RESULTS)/5_route.odb > $@

routed-repair: $(STAMPS)/eco.done

# Final database, DEF and netlist, then the GDS with the port shapes drawn on metal as well
FINISH_INPUTS = $(STAMPS)/eco.done flow/config.mk flow/gds_pins.py flow/report_clocks.tcl tools/tools.mk

$(STAMPS)/finish.key: FORCE $(STAMPS)/eco.done
	$(call content_key,$@,$(FINISH_INPUTS),)

$(STAMPS)/finish.done: $(STAMPS)/finish.key
	$(call layout_stage,finish,finish and GDS,do-finish do-gds)
	$(PYTHON_EXE) flow/gds_pins.py $(RESULTS)/6_final.gds > $(FLOW_WORK)/gds_pins.log 2>&1
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_clocks.tcl) RUN_LOG_NAME_STEM=6_clocks \
	    CLOCK_REPORT_STAGE=6_final > $(FLOW_WORK)/final_clocks.log 2>&1
	sha256sum $(RESULTS)/6_final.def $(RESULTS)/6_final.gds > $@

finish: $(STAMPS)/finish.done
gds: finish
layout: finish routed-picture

# Picture of the routed layout
$(STAMPS)/routed_picture.key: FORCE $(STAMPS)/finish.done
	$(call content_key,$@,$(STAMPS)/finish.done flow/picture_routed.tcl,)

$(STAMPS)/routed_picture.done: $(STAMPS)/routed_picture.key
	DEF=$(RESULTS)/6_final.def KIT_DIR=$(KIT_DIR) PICTURE_DIR=$(FLOW_WORK)/pictures QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture_routed.tcl > $(FLOW_WORK)/routed_picture.log 2>&1
	sha256sum $(FLOW_WORK)/pictures/routed.png > $@

routed-picture: $(STAMPS)/routed_picture.done
