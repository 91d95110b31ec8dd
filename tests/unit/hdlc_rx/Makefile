# hdlc_rx and msg_buf unit test: model vectors, Verilator build, run
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/hdlc_rx
RTL   := $(ROOT)/rtl
SOURCES := $(RTL)/aisrx_pkg.sv $(RTL)/clk_gate.sv $(RTL)/sram_512x32.sv \
           $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
           $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
           $(RTL)/hdlc_rx.sv $(RTL)/msg_counter.sv $(RTL)/axis_tx.sv $(RTL)/msg_buf.sv tb.sv
WRONG ?=

.PHONY: all vectors build run
all: run

vectors:
	python3 gen_vectors.py --out $(BUILD) $(if $(WRONG),--wrong $(WRONG))

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  --Mdir $(BUILD)/obj $(SOURCES) >$(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

run: vectors build
	$(BUILD)/obj/Vtb +dir=$(BUILD) | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log
