# Each of the project's own checks run once on a bad input, which it must fail with the line named
# here. Run from the project root on a routed layout and a hand-off folder:
#   make -f tests/checks/fail_once.mk            every check, one after the other
#   make -f tests/checks/fail_once.mk fail-lane-order

SHELL := /bin/bash
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

.DEFAULT_GOAL := fail-once
.NOTPARALLEL:

FAIL_DIR ?= $(abspath build/h_handoff/fail_once)
FINAL_DEF := $(RESULTS)/6_final.def
BAD := $(PYTHON) tests/checks/bad_inputs.py

FAIL_TESTS := fail-handoff-lef fail-handoff-sdc fail-handoff-reason fail-handoff-sta-source fail-handoff-sta-port \
    fail-lane-order fail-floorplan-config fail-floorplan-keepout fail-floorplan-scan-reach fail-gray-bus fail-clock-report \
    fail-correlation fail-eco-changes fail-handoff-compare fail-eco-hold-check

.PHONY: fail-once $(FAIL_TESTS) handoff-sta-run

fail-once: $(FAIL_TESTS)
	@echo "fail-once: $(words $(FAIL_TESTS)) checks failed on their bad inputs"

# $(1) test, $(2) command, $(3) line that the check must print (extended regular expression)
define expect_failure
	@mkdir -p $(FAIL_DIR)
	@echo "fail-once $(1): $(2)"
	@$(2) > $(FAIL_DIR)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then \
	        echo "fail-once $(1): MISS, the check passed the bad input (log $(FAIL_DIR)/$(1).log)"; exit 1; \
	    fi; \
	    if ! grep -E -e '$(3)' $(FAIL_DIR)/$(1).log; then \
	        tail -5 $(FAIL_DIR)/$(1).log; \
	        echo "fail-once $(1): MISS, exit $$status without a line like '$(3)'"; exit 1; \
	    fi; \
	    echo "fail-once $(1): failed as expected, exit $$status"
endef

# Hand-off check: a LEF without one lane pin
fail-handoff-lef:
	$(BAD) handoff-copy $(HANDOFF) $(FAIL_DIR)/handoff_lef --copy aisrx.lef
	$(BAD) lef-drop-pin $(FAIL_DIR)/handoff_lef/aisrx.lef lane2_flag
	$(call expect_failure,$@,$(HANDOFF_CHECK) $(FAIL_DIR)/handoff_lef,^FAIL lef: no pin lane2_flag)

# Hand-off check: an SDC copy that sources the sign-off helper from outside the folder
fail-handoff-sdc:
	$(BAD) handoff-copy $(HANDOFF) $(FAIL_DIR)/handoff_sdc --copy aisrx_func.sdc
	$(BAD) sdc-edit $(FAIL_DIR)/handoff_sdc/aisrx_func.sdc --before '^set core_outside' \
	    --insert 'source /opt/signoff/sdc.tcl'
	$(call expect_failure,$@,$(HANDOFF_CHECK) $(FAIL_DIR)/handoff_sdc,^FAIL .*aisrx_func.sdc:[0-9]+: sources another file)

# Hand-off check: an exception whose reason was lost
fail-handoff-reason:
	$(BAD) handoff-copy $(HANDOFF) $(FAIL_DIR)/handoff_reason --copy aisrx_shift.sdc
	$(BAD) sdc-edit $(FAIL_DIR)/handoff_reason/aisrx_shift.sdc --before '^set_false_path -hold -from .reset_ports' \
	    --drop-comment-above
	$(call expect_failure,$@,$(HANDOFF_CHECK) $(FAIL_DIR)/handoff_reason,^FAIL .*aisrx_shift.sdc:[0-9]+: no reason above)

# Hand-off timing in OpenSTA: the same sourced helper, then a line whose port matches nothing
handoff-sta-run:
	$(call handoff_sta,$(STA_FOLDER),$(STA_MODE),$(STA_CORNER),$(STA_STEM))

fail-handoff-sta-source:
	$(BAD) handoff-copy $(HANDOFF) $(FAIL_DIR)/sta_source --copy aisrx_func.sdc
	$(BAD) sdc-edit $(FAIL_DIR)/sta_source/aisrx_func.sdc --before '^set core_outside' \
	    --insert 'source /opt/signoff/sdc.tcl'
	$(call expect_failure,$@,$(MAKE) --no-print-directory -f tests/checks/fail_once.mk handoff-sta-run \
	    STA_FOLDER=$(FAIL_DIR)/sta_source STA_MODE=func STA_CORNER=tt_025C_1v80 STA_STEM=$(FAIL_DIR)/sta_source/func_tt,^Error: .*outside the hand-off folder)

fail-handoff-sta-port:
	$(BAD) handoff-copy $(HANDOFF) $(FAIL_DIR)/sta_port --copy aisrx_func.sdc
	$(BAD) sdc-edit $(FAIL_DIR)/sta_port/aisrx_func.sdc --before '^set_load ' \
	    --insert 'set_load 0.015 [get_ports m_axis_tuser]'
	$(call expect_failure,$@,$(MAKE) --no-print-directory -f tests/checks/fail_once.mk handoff-sta-run \
	    STA_FOLDER=$(FAIL_DIR)/sta_port STA_MODE=func STA_CORNER=tt_025C_1v80 STA_STEM=$(FAIL_DIR)/sta_port/func_tt,^Warning.*m_axis_tuser)

# Lane pin order: two data pins of lane 0 swapped
fail-lane-order:
	@mkdir -p $(FAIL_DIR)/lane_order
	$(BAD) def-swap-pins $(FINAL_DEF) 'lane0_data[3]' 'lane0_data[4]' $(FAIL_DIR)/lane_order/swapped.def
	$(call expect_failure,$@,$(PYTHON) scripts/lane_pins.py $(FAIL_DIR)/lane_order/swapped.def \
	    $(FAIL_DIR)/lane_order/lane_pins.csv,^FAIL lane order: position 4 from the south is lane0_data\[4\])

# Floorplan and scan check: signals allowed on met5, then a placed cell moved into the PLL keep-out
fail-floorplan-config:
	@mkdir -p $(FAIL_DIR)/floorplan
	$(BAD) config-set flow/config.mk MAX_ROUTING_LAYER met5 $(FAIL_DIR)/floorplan/config.mk
	$(call expect_failure,$@,DEF=$(PLACED_DEF) KIT_DIR=$(KIT_DIR) FLOW_CONFIG=$(FAIL_DIR)/floorplan/config.mk \
	    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl,^FAIL: flow settings: MAX_ROUTING_LAYER is met5)

fail-floorplan-keepout:
	@mkdir -p $(FAIL_DIR)/floorplan
	$(BAD) def-move $(PLACED_DEF) 'u_core_rst.meta_n$$_DFF_P_' $(FAIL_DIR)/floorplan/keepout.def --to 100 100
	$(call expect_failure,$@,DEF=$(FAIL_DIR)/floorplan/keepout.def KIT_DIR=$(KIT_DIR) \
	    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl,^FAIL: keep-out: [0-9]+ cells)

# Floorplan and scan check: the head of chain 4 moved to the far side of channel A
fail-floorplan-scan-reach:
	@mkdir -p $(FAIL_DIR)/floorplan
	$(BAD) def-move $(PLACED_DEF) "$$(awk -F'\t' '$$1 == 4 && $$2 == 0 { print $$4 }' $(RESULTS)/scan_chains.tsv)" \
	    $(FAIL_DIR)/floorplan/scan_reach.def --to 2500 300
	$(call expect_failure,$@,DEF=$(FAIL_DIR)/floorplan/scan_reach.def KIT_DIR=$(KIT_DIR) \
	    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl,^FAIL: scan: chain 4 head [0-9]+ um from scan_in)

# Flow-against-sign-off table: a flow SPEF that does not exist
fail-correlation:
	$(call expect_failure,$@,$(PYTHON) scripts/correlation.py $(FINAL_DEF) $(FAIL_DIR)/missing.spef \
	    build/signoff/aisrx $(FAIL_DIR)/correlation $(FAIL_DIR)/correlation/table.txt,^correlation: no file)

# Gray-bus report: one pointer bit of lane 0 routed 300 times its length, at ff in func
fail-gray-bus:
	@mkdir -p $(FAIL_DIR)/gray_bus
	$(BAD) spef-detour $(HANDOFF)/aisrx_ff_n40C_1v95.spef $(FAIL_DIR)/gray_bus/detour.spef \
	    --instance '^u_ingress\.g_lane\[0\]\.u_fifo\.u_rd_sync\.meta\[0\]' --pin D --factor 300
	$(call expect_failure,$@,DEF=$(FINAL_DEF) MODE=func CORNER=ff SPEF=$(FAIL_DIR)/gray_bus/detour.spef \
	    KIT_DIR=$(KIT_DIR) REPORT=$(FAIL_DIR)/gray_bus/func_ff.rpt openroad -exit -no_init -threads 1 scripts/gray_bus.tcl,^FAIL: .*(over 5.0 ns|spread))

# Clock report: the clock net of one lane_clk1 register 10 times its length, at tt in func
fail-clock-report:
	@mkdir -p $(FAIL_DIR)/clock_report
	$(BAD) spef-detour $(HANDOFF)/aisrx_tt_025C_1v80.spef $(FAIL_DIR)/clock_report/detour.spef \
	    --instance '^u_ingress\.g_lane\[1\]\.u_fifo\.g_word\[6\]\.word_data\[5\]' --pin CLK --factor 10
	$(call expect_failure,$@,DEF=$(FINAL_DEF) MODE=func CORNER=tt SPEF=$(FAIL_DIR)/clock_report/detour.spef \
	    KIT_DIR=$(KIT_DIR) REPORT=$(FAIL_DIR)/clock_report/func_tt.rpt openroad -exit -no_init -threads 1 scripts/clock_report.tcl,^FAIL: lane_clk1: (skew|insertion))

# ECO change list: the two syntheses given the wrong way round, so that the patch would remove a
# register, which the ECO script cannot do
fail-eco-changes:
	$(call expect_failure,$@,$(PYTHON) scripts/eco_changes.py build/eco/synth/aisrx.v $(SYNTH_DIR)/aisrx.v \
	    $(FAIL_DIR)/eco_changes.tsv,registers removed by the patch)

# Hand-off comparison: a folder without its slow timing view, which must not read as unchanged
fail-handoff-compare:
	rm -rf $(FAIL_DIR)/handoff_compare
	mkdir -p $(FAIL_DIR)/handoff_compare
	cp $(filter-out %aisrx_ss_100C_1v60.lib,$(wildcard $(HANDOFF)/*.lef $(HANDOFF)/*.lib $(HANDOFF)/*.sdc \
	    $(HANDOFF)/*.csv $(HANDOFF)/*_blackbox.v)) $(FAIL_DIR)/handoff_compare/
	$(call expect_failure,$@,$(PYTHON) scripts/handoff_compare.py $(HANDOFF) $(FAIL_DIR)/handoff_compare,NOT COMPARED)

# ECO routing among held wiring: a short at a new cell added to the router's report of the
# scratch layout, which must not pass as a fault of the held nets' special form
ECO_RESULTS_DIR := $(FLOW_WORK)/results/sky130hd/aisrx/eco
fail-eco-hold-check:
	@mkdir -p $(FAIL_DIR)
	$(BAD) drc-add-short $(FLOW_WORK)/reports/sky130hd/aisrx/eco/5_5_cancel_drc.rpt $(ECO_RESULTS_DIR)/5_5_sites.txt \
	    $(ECO_RESULTS_DIR)/5_5_reroute.txt u_timebase._0248_ $(FAIL_DIR)/eco_hold_drc.rpt
	$(call expect_failure,$@,$(PYTHON) flow/eco_hold.py check $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FAIL_DIR)/eco_hold_drc.rpt $(ECO_RESULTS_DIR)/5_5_reroute.txt $(ECO_RESULTS_DIR)/5_5_sites.txt \
	    $(ECO_RESULTS_DIR)/5_5_sited.def $(ECO_RESULTS_DIR)/5_5_scratch_routed.def,[1-9][0-9]* violations on new wiring)
