# gmsk_demod unit test: model vectors, Verilator build, run
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/gmsk_demod
RTL   := $(ROOT)/rtl
SOURCES := $(RTL)/aisrx_pkg.sv $(RTL)/clk_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
           $(RTL)/gmsk_cordic.sv $(RTL)/gmsk_demod.sv tb.sv
MODEL_CFG ?=

.PHONY: all vectors build run
all: run

vectors:
	python3 gen_vectors.py --out $(BUILD) $(if $(MODEL_CFG),--model-cfg $(MODEL_CFG))

build:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  --Mdir $(BUILD)/obj $(SOURCES) >$(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

run: vectors build
	$(BUILD)/obj/Vtb +dir=$(BUILD) | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log
