# Equivalence in two steps, scan held off: the synthesized netlist against the RTL, then the
# final netlist against that same synthesized netlist

EQUIV_SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real build folder with every input one folder below
EQUIV_DIR := $(shell realpath -m build)/equiv
EQUIV_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQUIV_SYNTH_NETLIST ?= $(SYNTH_DIR)/aisrx.v
EQUIV_SRAM_LIB := $(shell realpath -m build/flow/kit)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_CLOCKS := core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, apb_clk

# Wall budgets of the search. The hard stop lies past the budget, for a run that hangs before
# or after its search.
EQUIV_SYNTH_BUDGET_S ?= 900
EQUIV_FINAL_BUDGET_S ?= 600
EQUIV_STOP_MARGIN_S := 300

.PHONY: equiv equiv-synth equiv-final

# Stages of a synthesis run with the same script, which guide the proof. The run's netlist is
# compared with the one under proof, which it should equal.
$(EQUIV_DIR)/synth/aisrx.v: $(EQUIV_RTL) tools/synth.tcl tools/eqcheck/stages.tcl $(EQUIV_SRAM_LIB)
	@rm -rf $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/synth
	$(EQUIV_SYNTH_EXE) tools/eqcheck/stages.tcl $(EQUIV_DIR)/synth $(EQUIV_SRAM_LIB) $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }

# Reference: the RTL as word-level cells, without the scan outputs, which the RTL ties low
$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL) $(EQUIV_SRAM_LIB)
	@mkdir -p $(@D)
	$(EQUIV_SYNTH_EXE) ref --top aisrx --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/in/ref.log 2>&1 || { cat $(EQUIV_DIR)/in/ref.log; exit 1; }

# $(call equiv_copy,NETLIST,COPY): the netlist without its scan outputs, under in/
define equiv_copy
	@test -f "$(1)" || { echo "equiv: no netlist $(1)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/in
	$(PYTHON) tools/eqcheck/drop_outputs.py $(1) $(EQUIV_DIR)/in/$(2) scan_out
endef

# Keys of both steps. With six clocks the glitch rule is off.
EQUIV_KEYS = \
    "verilog_design1_top: aisrx" \
    "verilog_design2_top: aisrx" \
    "liberty_files: ['$(EQUIV_CELL_LIB)', '$(EQUIV_SRAM_LIB)']" \
    "mode: replace" \
    "clock: [$(EQUIV_CLOCKS)]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "threads: 4"

# $(call equiv_run,NAME,BUDGET): runs NAME.yaml. Only exit 0 passes: a difference, an undecided
# search, a refused input and the hard stop all fail the target.
define equiv_run
	@cd $(EQUIV_DIR) && rm -f $(1).json $(1).log $(1).out && start=$$(date +%s); \
	    timeout $$(( $(2) + $(EQUIV_STOP_MARGIN_S) )) $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1; \
	    status=$$?; \
	    echo "equiv $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	    grep -h 'Verdict' $(1).out | sed 's/^.*Verdict/Verdict/'; \
	    test $$status -eq 0
endef

# Step 1: the RTL against the synthesized netlist
equiv-synth: $(EQUIV_DIR)/synth/aisrx.v $(EQUIV_DIR)/in/ref.v
	@cmp -s $(EQUIV_DIR)/synth/aisrx.v $(EQUIV_SYNTH_NETLIST) \
	    && echo "equiv synth: the staged run gave the netlist under proof" \
	    || echo "equiv synth: the staged run's netlist differs from $(EQUIV_SYNTH_NETLIST); its stages only guide"
	$(call equiv_copy,$(EQUIV_SYNTH_NETLIST),synth.v)
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/synth.v', 'in/ref.v.boxes']" \
	    $(EQUIV_KEYS) \
	    "coarse_cells: true" \
	    "hints: ['synth/stages']" \
	    "budget_wall_s: $(EQUIV_SYNTH_BUDGET_S)" \
	    "report_json: synth.json" \
	    "log_file: synth.log" > $(EQUIV_DIR)/synth.yaml
	$(call equiv_run,synth,$(EQUIV_SYNTH_BUDGET_S))

# Step 2: the synthesized netlist against the final one, with its clock trees, repair buffers,
# resized cells and scan flops. The checker drops physical-only cells and counts them in its
# verdict line.
equiv-final:
	$(call equiv_copy,$(EQUIV_SYNTH_NETLIST),final-golden.v)
	$(call equiv_copy,$(EQUIV_NETLIST),final.v)
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/final-golden.v']" \
	    "  - ['in/final.v']" \
	    $(EQUIV_KEYS) \
	    "budget_wall_s: $(EQUIV_FINAL_BUDGET_S)" \
	    "report_json: final.json" \
	    "log_file: final.log" > $(EQUIV_DIR)/final.yaml
	$(call equiv_run,final,$(EQUIV_FINAL_BUDGET_S))

equiv: equiv-synth equiv-final
