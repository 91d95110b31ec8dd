# ilv_corr unit testbench in Verilator
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ilv_corr
SEED  ?= 1

RTL := $(ROOT)/rtl/aisrx_pkg.sv $(ROOT)/rtl/clk_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
       $(ROOT)/rtl/ilv_gain_stage.sv $(ROOT)/rtl/ilv_skew_stage.sv $(ROOT)/rtl/ilv_corr.sv

.PHONY: run lint clean

run: $(BUILD)/obj/Vilv_corr_tb $(BUILD)/stimulus.hex
	$(BUILD)/obj/Vilv_corr_tb +vectors=$(BUILD)

$(BUILD)/stimulus.hex: gen_vectors.py $(ROOT)/model/aisrx/ilv_corr.py
	python3 gen_vectors.py --out $(BUILD) --seed $(SEED)

$(BUILD)/obj/Vilv_corr_tb: $(RTL) ilv_corr_tb.sv
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ilv_corr_tb --Mdir $(BUILD)/obj $(RTL) ilv_corr_tb.sv

lint:
	verilator --lint-only -Wall lint.vlt --top-module ilv_corr $(RTL)

clean:
	rm -rf $(BUILD)
