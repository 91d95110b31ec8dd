# Hand-off views of the routed block for chip integration, written to build/handoff.
# Include after flow/flow.mk. Each view is redone only when the content of its inputs changed,
# with the key and done files of flow.mk.

HANDOFF := $(abspath build/handoff)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# RC rules by corner: the slow view takes the maximum, the fast view the minimum
handoff_rc = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom)).calibre

HANDOFF_DONE := $(addprefix $(HANDOFF_WORK)/,copies.done constraints.done blackbox.done lane_pins.done lef.done) \
    $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%.done)

.PHONY: handoff
.NOTPARALLEL: handoff

handoff: finish $(HANDOFF_DONE) $(HANDOFF_WORK)/check.done

# GDS and netlist as routed
$(HANDOFF_WORK)/copies.key: FORCE $(STAMPS)/finish.done
	$(call content_key,$@,$(STAMPS)/finish.done $(RESULTS)/6_final.v,)

$(HANDOFF_WORK)/copies.done: $(HANDOFF_WORK)/copies.key
	cp $(RESULTS)/6_final.gds $(HANDOFF)/aisrx.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/aisrx.v
	cd $(HANDOFF) && sha256sum aisrx.gds aisrx.v > $@

# Constraints by mode, each in one file, and the functional file for the timing views.
# The views leave out set_driving_cell, which would add the slow buffer's delay to every input arc.
$(HANDOFF_WORK)/constraints.key: FORCE
	$(call content_key,$@,$(sort $(wildcard constraints/*.sdc)) scripts/flatten_sdc.tcl,)

$(HANDOFF_WORK)/constraints.done: $(HANDOFF_WORK)/constraints.key
	tclsh scripts/flatten_sdc.tcl constraints/func.sdc $(HANDOFF)/aisrx_func.sdc
	tclsh scripts/flatten_sdc.tcl constraints/shift.sdc $(HANDOFF)/aisrx_shift.sdc
	tclsh scripts/flatten_sdc.tcl constraints/func.sdc $(HANDOFF_WORK)/func_views.sdc '^\s*set_driving_cell\s'
	cd $(HANDOFF) && sha256sum aisrx_func.sdc aisrx_shift.sdc work/func_views.sdc > $@

# Port-only view of the receiver
$(HANDOFF_WORK)/blackbox.key: FORCE
	$(call content_key,$@,rtl/aisrx.sv rtl/aisrx_pkg.sv scripts/blackbox.py,)

$(HANDOFF_WORK)/blackbox.done: $(HANDOFF_WORK)/blackbox.key
	$(PYTHON) scripts/blackbox.py --top aisrx --package rtl/aisrx_pkg.sv rtl/aisrx.sv $(HANDOFF)/aisrx_blackbox.v
	cd $(HANDOFF) && sha256sum aisrx_blackbox.v > $@

# Lane pin order as routed
$(HANDOFF_WORK)/lane_pins.key: FORCE $(STAMPS)/finish.done
	$(call content_key,$@,$(STAMPS)/finish.done scripts/lane_pins.py,)

$(HANDOFF_WORK)/lane_pins.done: $(HANDOFF_WORK)/lane_pins.key
	$(PYTHON) scripts/lane_pins.py $(RESULTS)/6_final.def $(HANDOFF)/lane_pins.csv
	cd $(HANDOFF) && sha256sum lane_pins.csv > $@

# Layout sessions: $(1) view, $(2) log, $(3) variables of the view
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	    RESULTS_DIR=$(RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$(1) $(3) \
	    $(LAYOUT_EXE) -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(2) 2>&1 \
	    || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }; \
	    echo "handoff $(1): $$(( $$(date +%s) - start )) s"
endef

# Abstract
$(HANDOFF_WORK)/lef.key: FORCE $(STAMPS)/finish.done
	$(call content_key,$@,$(STAMPS)/finish.done flow/handoff.tcl tools/tools.mk,)

$(HANDOFF_WORK)/lef.done: $(HANDOFF_WORK)/lef.key
	$(call handoff_session,lef,$(HANDOFF_WORK)/lef.log,)
	cd $(HANDOFF) && sha256sum aisrx.lef > $@

# Parasitics and timing view, one session a corner
handoff_corner_inputs = $(STAMPS)/finish.done $(HANDOFF_WORK)/constraints.done flow/handoff.tcl tools/tools.mk \
    $(KIT_DIR)/$(SRAM).lib $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(call handoff_rc,$(1))
handoff_corner_env = PDK_ROOT=$(PDK_ROOT) KIT_DIR=$(KIT_DIR) RC_RULES=$(call handoff_rc,$(1)) \
    VIEW_SDC=$(HANDOFF_WORK)/func_views.sdc

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%.key): $(HANDOFF_WORK)/%.key: FORCE $(STAMPS)/finish.done \
    $(HANDOFF_WORK)/constraints.done $(KIT_DIR)/$(SRAM).lib
	$(call content_key,$@,$(call handoff_corner_inputs,$*),$*)

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/%.done): $(HANDOFF_WORK)/%.done: $(HANDOFF_WORK)/%.key
	$(call handoff_session,$*,$(HANDOFF_WORK)/$*.log,$(call handoff_corner_env,$*))
	grep '^clock_arrival' $(HANDOFF_WORK)/$*.log > $(HANDOFF_WORK)/$*_clock_arrival.txt
	cd $(HANDOFF) && sha256sum aisrx_$*.lib aisrx_$*.spef > $@

# Views against the routed DEF and the final netlist
$(HANDOFF_WORK)/check.key: FORCE $(HANDOFF_DONE)
	$(call content_key,$@,$(HANDOFF_DONE) $(KIT_DIR)/$(SRAM).lef scripts/check_handoff.py,)

$(HANDOFF_WORK)/check.done: $(HANDOFF_WORK)/check.key
	$(PYTHON) scripts/check_handoff.py --def $(RESULTS)/6_final.def --netlist $(HANDOFF)/aisrx.v \
	    --sram-lef $(KIT_DIR)/$(SRAM).lef --lef $(HANDOFF)/aisrx.lef --blackbox $(HANDOFF)/aisrx_blackbox.v \
	    --slow $(HANDOFF)/aisrx_ss_100C_1v60.lib --typical $(HANDOFF)/aisrx_tt_025C_1v80.lib \
	    --fast $(HANDOFF)/aisrx_ff_n40C_1v95.lib > $(HANDOFF_WORK)/check.log 2>&1; \
	    status=$$?; cat $(HANDOFF_WORK)/check.log; exit $$status
	cp $< $@
