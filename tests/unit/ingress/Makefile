# Ingress unit testbench in Verilator
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ingress
SEED  ?= 1

RTL := $(ROOT)/rtl/aisrx_pkg.sv $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/rst_sync.sv \
       $(ROOT)/rtl/clk_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
       $(ROOT)/rtl/lane_fifo.sv $(ROOT)/rtl/deskew.sv $(ROOT)/rtl/ingress.sv

.PHONY: run lint clean

run: $(BUILD)/obj/Vingress_tb $(BUILD)/lanes.hex
	$(BUILD)/obj/Vingress_tb +vectors=$(BUILD) +seed=$(SEED)

$(BUILD)/lanes.hex: gen_vectors.py $(ROOT)/model/aisrx/ingress.py
	python3 gen_vectors.py --out $(BUILD) --seed $(SEED)

$(BUILD)/obj/Vingress_tb: $(RTL) ingress_tb.sv
	verilator --binary --timing -j 4 --timescale 1ps/100fs -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ingress_tb --Mdir $(BUILD)/obj $(RTL) ingress_tb.sv

lint:
	verilator --lint-only -Wall lint.vlt --top-module ingress $(RTL)

clean:
	rm -rf $(BUILD)
