# Project checks beside the sign-off, each failing on a miss and on a check that cannot run

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/checks_sim.mk
include tools/equiv.mk

CHECKS_DIR := build/checks
LAYOUT_RESULTS := build/flow/results/sky130hd/aisrx/base
LAYOUT_KIT := build/flow/kit
FINAL_DEF ?= $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.tsv
EQUIV_NETLIST ?= $(FINAL_NETLIST)
CHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATE_MODEL := tb/models/sky130_fd_sc_hd__sdlclkp_1.v

.PHONY: checks gray-bus clock-report scan-shift xprop xprop-rtl xprop-synth xprop-final

checks: gray-bus clock-report scan-shift xprop equiv

# Parasitics of the routed layout, one SPEF a corner. Extraction runs on one thread anyway.
$(CHECKS_DIR)/parasitics/%.spef: $(FINAL_DEF) scripts/extract_rc.tcl scripts/layout_views.tcl
	@mkdir -p $(@D)
	DEF=$(FINAL_DEF) CORNER=$* KIT_DIR=$(LAYOUT_KIT) SPEF_OUT=$@.new \
	    openroad -exit -no_init -threads 1 scripts/extract_rc.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.new $@

# One timing session a mode and corner, one thread each, so make -j4 runs four at a time.
# The recipe keeps the exit code in a .status file and
# succeeds, so every table is written before the summary target judges them.
# $(1) check, $(2) script, $(3) mode, $(4) corner
CHECK_SDC := constraints/func.sdc constraints/shift.sdc constraints/aisrx.sdc constraints/crossings.sdc

define layout_run
$(CHECKS_DIR)/$(1)/$(3)_$(4).rpt: $(FINAL_DEF) $(2) scripts/layout_views.tcl $(CHECK_SDC) $(CHECKS_DIR)/parasitics/$(4).spef
	@mkdir -p $$(@D)
	@DEF=$(FINAL_DEF) MODE=$(3) CORNER=$(4) SPEF=$(CHECKS_DIR)/parasitics/$(4).spef KIT_DIR=$(LAYOUT_KIT) \
	    REPORT=$$@ openroad -exit -no_init -threads 1 $(2) > $$(@D)/$(3)_$(4).log 2>&1; \
	    echo $$$$? > $$(@D)/$(3)_$(4).status
endef

$(foreach mode,func shift,$(foreach corner,ss ff,\
    $(eval $(call layout_run,gray_bus,scripts/gray_bus.tcl,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,ss ff tt,\
    $(eval $(call layout_run,clock_report,scripts/clock_report.tcl,$(mode),$(corner)))))

# Summary of one check's tables: $(1) check, $(2) table names
define summarize
	@test -f $(FINAL_DEF) || { echo "$(1): no routed layout $(FINAL_DEF)"; exit 1; }
	@failed=0; for name in $(2); do \
	    status=$$(cat $(CHECKS_DIR)/$(1)/$$name.status 2>/dev/null || echo missing); \
	    if [ -f $(CHECKS_DIR)/$(1)/$$name.rpt ]; then cat $(CHECKS_DIR)/$(1)/$$name.rpt; echo; fi; \
	    if [ "$$status" != 0 ]; then \
	        echo "$(1) $$name: exit $$status"; grep -E '^(ERROR|Error)' $(CHECKS_DIR)/$(1)/$$name.log | head -5; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(1): $$failed of $(words $(2)) runs failed"; test $$failed -eq 0
endef

GRAY_BUS_RUNS := func_ss func_ff shift_ss shift_ff
CLOCK_RUNS := func_ss func_ff func_tt shift_ss shift_ff shift_tt

gray-bus: $(GRAY_BUS_RUNS:%=$(CHECKS_DIR)/gray_bus/%.rpt)
	$(call summarize,gray_bus,$(GRAY_BUS_RUNS))

clock-report: $(CLOCK_RUNS:%=$(CHECKS_DIR)/clock_report/%.rpt)
	$(call summarize,clock_report,$(CLOCK_RUNS))

# Scan shift through every chain of the final netlist
$(CHECKS_DIR)/scan/chains.svh: $(SCAN_CHAINS) tests/scan/chains.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/chains.tcl $(SCAN_CHAINS) $@

scan-shift: $(CHECKS_DIR)/scan/chains.svh
	@test -f $(FINAL_NETLIST) || { echo "scan-shift: no netlist $(FINAL_NETLIST)"; exit 1; }
	@$(call netlist_sim,scan_shift_tb,1,-v $(SRAM_MODEL) $(FINAL_NETLIST) tests/scan/scan_shift_tb.sv,$(CHECKS_DIR)/scan) \
	    > $(CHECKS_DIR)/scan/shift.log 2>&1; status=$$?; \
	    grep -v 'warning' $(CHECKS_DIR)/scan/shift.log | tail -25; \
	    test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan/shift.log

# Reset from unknown state on the RTL, the synthesized netlist and the final netlist
XPROP_SEED ?= 1

define xprop_result
	grep -v 'warning' $(CHECKS_DIR)/xprop/$(1).log | tail -12; \
	    test $$status -eq 0 && grep -q '^RESET XPROP PASS' $(CHECKS_DIR)/xprop/$(1).log
endef

xprop-rtl:
	@mkdir -p $(CHECKS_DIR)/xprop
	@echo "xprop: RTL"
	@$(call rtl_sim,reset_xprop_tb,$(XPROP_SEED),$(CHECK_RTL) $(SRAM_MODEL) $(GATE_MODEL) tests/xprop/reset_xprop_tb.sv) \
	    > $(CHECKS_DIR)/xprop/rtl.log 2>&1; status=$$?; $(call xprop_result,rtl)

XPROP_SYNTH ?= build/synth/aisrx.v

xprop-synth:
	@mkdir -p $(CHECKS_DIR)/xprop
	@test -f $(XPROP_SYNTH) || { echo "xprop: no netlist $(XPROP_SYNTH)"; exit 1; }
	@echo "xprop: synthesized netlist"
	@$(call netlist_sim,reset_xprop_tb,$(XPROP_SEED),-v $(SRAM_MODEL) $(XPROP_SYNTH) tests/xprop/reset_xprop_tb.sv) \
	    > $(CHECKS_DIR)/xprop/synth.log 2>&1; status=$$?; $(call xprop_result,synth)

xprop-final:
	@mkdir -p $(CHECKS_DIR)/xprop
	@test -f $(FINAL_NETLIST) || { echo "xprop: no netlist $(FINAL_NETLIST)"; exit 1; }
	@echo "xprop: final netlist"
	@$(call netlist_sim,reset_xprop_tb,$(XPROP_SEED),-v $(SRAM_MODEL) $(FINAL_NETLIST) tests/xprop/reset_xprop_tb.sv) \
	    > $(CHECKS_DIR)/xprop/final.log 2>&1; status=$$?; $(call xprop_result,final)

xprop: xprop-rtl xprop-synth xprop-final

# Each simulation and proof takes four threads already
.NOTPARALLEL: xprop equiv
