# FFT unit tests: make -C tests/unit/fft256 [SEED=n]
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/fft256
SEED ?= 1

MODELS := $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
FFT := $(ROOT)/rtl/fft_twiddle_rom.sv $(ROOT)/rtl/fft_bf2.sv $(ROOT)/rtl/fft_cmul.sv $(ROOT)/rtl/fft_kernel.sv \
       $(ROOT)/rtl/fft256.sv
PFB := $(ROOT)/rtl/pfb_mac.sv $(ROOT)/rtl/pfb.sv
COMMON := $(ROOT)/rtl/aisrx_pkg.sv $(ROOT)/rtl/sram_512x32.sv $(ROOT)/rtl/clk_gate.sv $(MODELS)
VERILATE := verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint table random shift tone

all: lint table random shift tone

lint:
	verilator --lint-only -Wall lint.vlt $(COMMON) $(FFT) --top-module fft256

table:
	python3 $(ROOT)/scripts/gen_twiddle_table.py --check

random:
	python3 gen_vectors.py --seed $(SEED) --frames 10 --out $(BUILD)/random
	$(VERILATE) --top-module fft256_tb --Mdir $(BUILD)/obj_fft $(COMMON) $(FFT) fft_checker.sv fft256_tb.sv \
	  -o fft256_tb > $(BUILD)/build_fft.log
	$(BUILD)/obj_fft/fft256_tb +dir=$(BUILD)/random | tee $(BUILD)/random.log
	grep -q "^PASS fft256" $(BUILD)/random.log && ! grep -q FAIL $(BUILD)/random.log

shift: random
	python3 gen_vectors.py --seed $(SEED) --frames 6 --shift 0x00 --out $(BUILD)/shift
	$(BUILD)/obj_fft/fft256_tb +dir=$(BUILD)/shift | tee $(BUILD)/shift.log
	grep -q "^PASS fft256" $(BUILD)/shift.log && ! grep -q FAIL $(BUILD)/shift.log

tone:
	python3 gen_vectors.py --case tone --frames 38 --out $(BUILD)/tone
	$(VERILATE) --top-module chain_tb --Mdir $(BUILD)/obj_chain $(COMMON) $(PFB) $(FFT) fft_checker.sv chain_tb.sv \
	  -o chain_tb > $(BUILD)/build_chain.log
	$(BUILD)/obj_chain/chain_tb +dir=$(BUILD)/tone | tee $(BUILD)/tone.log
	grep -q "^PASS chain" $(BUILD)/tone.log && ! grep -q FAIL $(BUILD)/tone.log
