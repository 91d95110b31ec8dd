# Filter-bank unit test: make -C tests/unit/pfb [SEED=n]
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/pfb
SEED ?= 1

RTL := $(ROOT)/rtl/aisrx_pkg.sv $(ROOT)/rtl/sram_512x32.sv $(ROOT)/rtl/clk_gate.sv \
       $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
       $(ROOT)/rtl/pfb_mac.sv $(ROOT)/rtl/pfb.sv

.PHONY: all lint run

all: lint run

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module pfb

run:
	python3 gen_vectors.py --seed $(SEED) --out $(BUILD)/vectors
	verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pfb_tb \
	  --Mdir $(BUILD)/obj $(RTL) pfb_tb.sv -o pfb_tb > $(BUILD)/build.log
	$(BUILD)/obj/pfb_tb +dir=$(BUILD)/vectors | tee $(BUILD)/run.log
	grep -q "^PASS pfb" $(BUILD)/run.log && ! grep -q FAIL $(BUILD)/run.log
