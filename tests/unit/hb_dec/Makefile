# Halfband decimator unit test at inputs every 4 cycles, every 8 cycles and at random gaps
ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/hb_dec

SOURCES := $(RTL)/rst_sync.sv $(RTL)/clk_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
	$(RTL)/hb_rail.sv $(RTL)/hb_dec.sv hb_dec_tb.sv

.PHONY: run
run: $(BUILD)/Vhb_dec_tb $(BUILD)/rate4/count.txt
	$(BUILD)/Vhb_dec_tb +vectors=$(BUILD)/rate4
	$(BUILD)/Vhb_dec_tb +vectors=$(BUILD)/rate8
	$(BUILD)/Vhb_dec_tb +vectors=$(BUILD)/gaps

$(BUILD)/rate4/count.txt: gen_vectors.py $(ROOT)/model/aisrx/hb_dec.py
	python3 gen_vectors.py $(BUILD)

$(BUILD)/Vhb_dec_tb: $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hb_dec_tb \
		-Mdir $(BUILD) -o Vhb_dec_tb $(SOURCES)
