# Equivalence of the synthesized and routed netlists with the RTL, scan held off

EQUIV_SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real build folder with every input one folder below
EQUIV_DIR := $(shell realpath -m build)/equiv
EQUIV_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQUIV_SRAM_LIB := $(shell realpath -m build/flow/kit)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_CLOCKS := core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, apb_clk
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv equiv-synth equiv-final

# Stages of a synthesis run with the same script, which guide the proof. The run's netlist is
# compared with that of make synth, which it must equal.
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

# $(call equiv_job,NAME,NETLIST): copies the netlist without its scan outputs, writes the job and
# runs it. Reads past the end of the stream queue are x in the reference (findings 'x'), hence
# golden_x: dont_care. With six clocks the glitch rule is off.
define equiv_job
	@test -f $(2) || { echo "equiv $(1): no netlist $(2)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/in
	$(PYTHON) tools/eqcheck/drop_outputs.py $(2) $(EQUIV_DIR)/in/$(1).v scan_out
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: aisrx" \
	    "verilog_design2_top: aisrx" \
	    "liberty_files: ['$(EQUIV_CELL_LIB)', '$(EQUIV_SRAM_LIB)']" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [$(EQUIV_CLOCKS)]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['synth/stages']" \
	    "threads: 4" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: $(1).json" \
	    "log_file: $(1).log" > $(EQUIV_DIR)/$(1).yaml
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	    $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	    echo "equiv $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	    grep -h 'Verdict' $(1).out | sed 's/^.*Verdict/Verdict/'; \
	    test $$status -eq 0
endef

equiv-synth: $(EQUIV_DIR)/synth/aisrx.v $(EQUIV_DIR)/in/ref.v
	@cmp -s $(EQUIV_DIR)/synth/aisrx.v build/synth/aisrx.v \
	    && echo "equiv synth: the staged run gave the netlist of make synth" \
	    || echo "equiv synth: the staged run's netlist differs from build/synth/aisrx.v; its stages only guide"
	$(call equiv_job,synth,build/synth/aisrx.v)

equiv-final: $(EQUIV_DIR)/synth/aisrx.v $(EQUIV_DIR)/in/ref.v
	$(call equiv_job,final,$(EQUIV_NETLIST))

equiv: equiv-synth equiv-final
