# Hand-off views of the routed block for chip integration, written to build/handoff.
# Include after flow/flow.mk. Each view is redone only when the content of its inputs changed,
# with the key and done files of flow.mk. The views come from the layout of the release that is
# handed over: release 1.3, the capture cancel ECO (eco/capture-cancel/eco.mk). With
# HANDOFF_RESULTS=$(RESULTS) HANDOFF_STAMP=$(STAMPS)/finish.done they come from release 1.2.

HANDOFF := $(abspath build/handoff)
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/sky130hd/aisrx/eco
HANDOFF_STAMP ?= $(STAMPS)/eco_cancel.done
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_NOTES := $(HANDOFF)/notes

HANDOFF_STA_RUNS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_DONE := $(addprefix $(HANDOFF_WORK)/,copies.done views_sdc.done blackbox.done lane_pins.done lef.done \
    clock_arrival.done constraints.done) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%.done) \
    $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%_arrivals.done)

.PHONY: handoff handoff-sta handoff-notes
.NOTPARALLEL: handoff handoff-sta

handoff: $(HANDOFF_STAMP) $(HANDOFF_DONE) $(HANDOFF_WORK)/check.done $(HANDOFF_STA_RUNS:%=$(HANDOFF_WORK)/sta_%.done)
	@cat $(HANDOFF_STA_RUNS:%=$(HANDOFF_WORK)/sta_%.rpt) | grep '^handoff-sta '

# GDS as routed
$(HANDOFF_WORK)/copies.key: FORCE $(HANDOFF_STAMP)
	$(call content_key,$@,$(HANDOFF_STAMP),)

$(HANDOFF_WORK)/copies.done: $(HANDOFF_WORK)/copies.key
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/aisrx.gds
	cd $(HANDOFF) && sha256sum aisrx.gds > $@

# Functional constraints for the timing views, without set_driving_cell, which would add the
# slow buffer's delay to every input arc. They still source the sign-off helper, which measures
# the mean clock arrival in each corner's session.
$(HANDOFF_WORK)/views_sdc.key: FORCE
	$(call content_key,$@,$(sort $(wildcard constraints/*.sdc)) scripts/flatten_sdc.tcl,)

$(HANDOFF_WORK)/views_sdc.done: $(HANDOFF_WORK)/views_sdc.key
	tclsh scripts/flatten_sdc.tcl constraints/func.sdc $(HANDOFF_WORK)/func_views.sdc '^\s*set_driving_cell\s'
	cd $(HANDOFF) && sha256sum work/func_views.sdc > $@

# Port-only view of the receiver, with the clock of each port from the functional constraints
# as the typical corner's session read them
HANDOFF_APPLIED_SDC := $(HANDOFF_WORK)/$(word 2,$(HANDOFF_CORNERS))_applied.sdc

$(HANDOFF_WORK)/blackbox.key: FORCE $(HANDOFF_WORK)/$(word 2,$(HANDOFF_CORNERS))_arrivals.done
	$(call content_key,$@,rtl/aisrx.sv rtl/aisrx_pkg.sv scripts/blackbox.py $(HANDOFF_APPLIED_SDC),)

$(HANDOFF_WORK)/blackbox.done: $(HANDOFF_WORK)/blackbox.key
	$(PYTHON) scripts/blackbox.py --top aisrx --package rtl/aisrx_pkg.sv --clocks $(HANDOFF_APPLIED_SDC) \
	    rtl/aisrx.sv $(HANDOFF)/aisrx_blackbox.v
	cd $(HANDOFF) && sha256sum aisrx_blackbox.v > $@

# Lane pin order as routed, checked against the order of the specification
$(HANDOFF_WORK)/lane_pins.key: FORCE $(HANDOFF_STAMP)
	$(call content_key,$@,$(HANDOFF_STAMP) scripts/lane_pins.py,)

$(HANDOFF_WORK)/lane_pins.done: $(HANDOFF_WORK)/lane_pins.key
	$(PYTHON) scripts/lane_pins.py $(HANDOFF_RESULTS)/6_final.def $(HANDOFF)/lane_pins.csv
	cd $(HANDOFF) && sha256sum lane_pins.csv > $@

# Layout sessions: $(1) view, $(2) log, $(3) variables of the view
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	    RESULTS_DIR=$(HANDOFF_RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$(1) $(3) \
	    $(LAYOUT_EXE) -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(2) 2>&1 \
	    || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }; \
	    echo "handoff $(1): $$(( $$(date +%s) - start )) s"
endef

# Abstract, and the netlist with the antenna diodes that the parasitics name. The flow's own
# 6_final.v leaves the diodes out, so a timer that reads it with these SPEF files warns on them.
$(HANDOFF_WORK)/lef.key: FORCE $(HANDOFF_STAMP)
	$(call content_key,$@,$(HANDOFF_STAMP) flow/handoff.tcl tools/tools.mk,)

$(HANDOFF_WORK)/lef.done: $(HANDOFF_WORK)/lef.key
	$(call handoff_session,lef,$(HANDOFF_WORK)/lef.log,)
	cd $(HANDOFF) && sha256sum aisrx.lef aisrx.v > $@

# Parasitics and timing view, one session a corner with that corner's cell library alone
handoff_corner_inputs = $(HANDOFF_STAMP) $(HANDOFF_WORK)/views_sdc.done flow/handoff.tcl tools/tools.mk \
    $(KIT_DIR)/$(SRAM).lib $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib scripts/extract_rc.tcl scripts/layout_views.tcl
handoff_corner_env = PDK_ROOT=$(PDK_ROOT) KIT_DIR=$(KIT_DIR) \
    VIEW_SDC=$(HANDOFF_WORK)/func_views.sdc

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%.key): $(HANDOFF_WORK)/%.key: FORCE $(HANDOFF_STAMP) \
    $(HANDOFF_WORK)/views_sdc.done $(KIT_DIR)/$(SRAM).lib
	$(call content_key,$@,$(call handoff_corner_inputs,$*),$*)

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%.done): $(HANDOFF_WORK)/%.done: $(HANDOFF_WORK)/%.key
	$(call handoff_session,$*,$(HANDOFF_WORK)/$*.log,$(call handoff_corner_env,$*))
	cd $(HANDOFF) && sha256sum aisrx_$*.lib aisrx_$*.spef > $@

# Clock arrival at every register, one session a corner, under the whole functional constraints
$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%_arrivals.key): $(HANDOFF_WORK)/%_arrivals.key: FORCE $(HANDOFF_WORK)/%.done
	$(call content_key,$@,$(HANDOFF_WORK)/$*.done $(sort $(wildcard constraints/*.sdc)) flow/handoff.tcl,$*)

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%_arrivals.done): $(HANDOFF_WORK)/%_arrivals.done: $(HANDOFF_WORK)/%_arrivals.key
	$(call handoff_session,arrivals,$(HANDOFF_WORK)/$*_arrivals.log,PDK_ROOT=$(PDK_ROOT) KIT_DIR=$(KIT_DIR) \
	    CORNER=$* ARRIVAL_SDC=$(abspath constraints/func.sdc) ARRIVALS=$(HANDOFF_WORK)/$*_arrivals.tsv \
	    APPLIED_SDC=$(HANDOFF_WORK)/$*_applied.sdc)
	grep '^clock_arrival' $(HANDOFF_WORK)/$*_arrivals.log > $(HANDOFF_WORK)/$*_clock_arrival.txt
	cd $(HANDOFF) && sha256sum work/$*_arrivals.tsv work/$*_applied.sdc > $@

# Clock insertion by tree and corner, with the reference register of each clock
$(HANDOFF_WORK)/clock_arrival.key: FORCE $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%_arrivals.done)
	$(call content_key,$@,$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%_arrivals.done) scripts/clock_references.py,)

$(HANDOFF_WORK)/clock_arrival.done: $(HANDOFF_WORK)/clock_arrival.key
	$(PYTHON) scripts/clock_references.py $(foreach corner,$(HANDOFF_CORNERS),\
	    --corner $(corner)=$(HANDOFF_WORK)/$(corner)_arrivals.tsv) $(HANDOFF_WORK)/clock_arrival.tsv
	cd $(HANDOFF) && sha256sum work/clock_arrival.tsv > $@

# Constraints by mode, each in one file that reads without the sign-off helper
$(HANDOFF_WORK)/constraints.key: FORCE $(HANDOFF_WORK)/clock_arrival.done
	$(call content_key,$@,$(sort $(wildcard constraints/*.sdc)) scripts/flatten_sdc.tcl $(HANDOFF_WORK)/clock_arrival.done,)

$(HANDOFF_WORK)/constraints.done: $(HANDOFF_WORK)/constraints.key
	$(foreach mode,$(HANDOFF_MODES),tclsh scripts/flatten_sdc.tcl -references $(HANDOFF_WORK)/clock_arrival.tsv \
	    constraints/$(mode).sdc $(HANDOFF)/aisrx_$(mode).sdc &&) true
	cd $(HANDOFF) && sha256sum $(HANDOFF_MODES:%=aisrx_%.sdc) > $@

# Views against the routed DEF, the final netlist and each other
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --def $(HANDOFF_RESULTS)/6_final.def --sram-lef $(KIT_DIR)/$(SRAM).lef \
    --corners $(HANDOFF_CORNERS)

$(HANDOFF_WORK)/check.key: FORCE $(HANDOFF_DONE)
	$(call content_key,$@,$(HANDOFF_DONE) $(KIT_DIR)/$(SRAM).lef scripts/check_handoff.py scripts/lane_pins.py,)

$(HANDOFF_WORK)/check.done: $(HANDOFF_WORK)/check.key
	$(HANDOFF_CHECK) $(HANDOFF) > $(HANDOFF_WORK)/check.log 2>&1; \
	    status=$$?; cat $(HANDOFF_WORK)/check.log; exit $$status
	cp $< $@

# Each SDC copy read and timed in OpenSTA with the hand-off netlist, SPEF and Liberty and the
# kit's libraries alone, one session a mode and corner. Any warning or error fails the run,
# because read_sdc reports a line that matches nothing as a warning and goes on.
# $(1) mode, $(2) corner
define handoff_sta_run
$(HANDOFF_WORK)/sta_$(1)_$(2).key: FORCE $(HANDOFF_WORK)/check.done
	$$(call content_key,$$@,$(HANDOFF_WORK)/check.done scripts/handoff_sta.tcl,)

$(HANDOFF_WORK)/sta_$(1)_$(2).done: $(HANDOFF_WORK)/sta_$(1)_$(2).key
	$$(call handoff_sta,$(HANDOFF),$(1),$(2),$(HANDOFF_WORK)/sta_$(1)_$(2))
	cp $$< $$@
endef

# $(1) hand-off folder, $(2) mode, $(3) corner, $(4) output stem (.log, .rpt, .sdc, _ports.tsv)
define handoff_sta
	@start=$$(date +%s); rm -f $(4).rpt; \
	    HANDOFF_DIR=$(1) MODE=$(2) CORNER=$(3) OUTPUT=$(4) PDK_ROOT=$(PDK_ROOT) \
	    sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_sta.tcl > $(4).log 2>&1; status=$$?; \
	    problems=$$(grep -cE '^(Warning|Error)' $(4).log); \
	    grep -E '^(Warning|Error)' $(4).log | head -10; \
	    if [ $$status -ne 0 ] || [ $$problems -ne 0 ] || [ ! -s $(4).rpt ]; then \
	        echo "handoff-sta $(2) $(3): FAIL (exit $$status, $$problems warnings and errors, log $(4).log)"; exit 1; \
	    fi; \
	    echo "handoff-sta $(2) $(3): $$(( $$(date +%s) - start )) s"
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sta_run,$(mode),$(corner)))))

handoff-sta: $(HANDOFF_STA_RUNS:%=$(HANDOFF_WORK)/sta_%.done)
	@cat $(HANDOFF_STA_RUNS:%=$(HANDOFF_WORK)/sta_%.rpt)

# Figures for the integration notes, from the views of the last hand-off
handoff-notes: $(HANDOFF_STA_RUNS:%=$(HANDOFF_WORK)/sta_%.done)
	$(PYTHON) scripts/handoff_notes.py --def $(HANDOFF_RESULTS)/6_final.def --corners $(HANDOFF_CORNERS) \
	    $(HANDOFF) $(HANDOFF_NOTES)
