# APB slave and register file unit test
ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/apb_csr
SEED ?= 1
JOBS ?= 4

SOURCES := $(RTL)/aisrx_pkg.sv $(RTL)/sync_2ff.sv $(RTL)/rst_sync.sv $(RTL)/clk_gate.sv \
	$(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(RTL)/csr_field.sv $(RTL)/apb_slave.sv \
	$(RTL)/csr.sv apb_csr_tb.sv

.PHONY: run
run: $(BUILD)/Vapb_csr_tb
	$(BUILD)/Vapb_csr_tb +seed=$(SEED)

$(BUILD)/Vapb_csr_tb: $(SOURCES)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module apb_csr_tb \
		-Mdir $(BUILD) -o Vapb_csr_tb $(SOURCES)
