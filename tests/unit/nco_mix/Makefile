# Mixer unit test: make -C tests/unit/nco_mix
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/nco_mix
SEED ?= 1

RTL := $(ROOT)/rtl/nco_sine_rom.sv $(ROOT)/rtl/nco_mix.sv

.PHONY: all lint table run size

all: table lint run

# the committed table must match its generator
table:
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/gen_sine_table.py --out $(BUILD)/nco_sine_rom.sv
	cmp $(ROOT)/rtl/nco_sine_rom.sv $(BUILD)/nco_sine_rom.sv

lint:
	verilator --lint-only -Wall $(RTL) --top-module nco_mix

run:
	python3 gen_vectors.py --seed $(SEED) --out $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module nco_mix_tb \
	  --Mdir $(BUILD)/obj $(RTL) nco_mix_tb.sv -o nco_mix_tb > $(BUILD)/build.log
	$(BUILD)/obj/nco_mix_tb +dir=$(BUILD) | tee $(BUILD)/run.log
	grep -q "^PASS nco_mix" $(BUILD)/run.log && ! grep -q FAIL $(BUILD)/run.log

# Size estimate: generic synthesis, then kit cells with and without full-adder cells
LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH := read_slang $(RTL) --top nco_mix; synth -top nco_mix
MAP := $(ROOT)/tests/unit/bsel/full_adder_map.v

size:
	mkdir -p $(BUILD)/size
	TMPDIR=/tmp yosys -q -l $(BUILD)/size/plain.log -p "$(SYNTH); tee -o $(BUILD)/size/generic.txt stat; \
	  dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; tee -o $(BUILD)/size/plain.txt stat -liberty $(LIB)"
	TMPDIR=/tmp yosys -q -l $(BUILD)/size/full_adder.log -p "read_liberty -lib $(LIB); $(SYNTH); extract_fa; \
	  techmap -map $(MAP); dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; \
	  tee -o $(BUILD)/size/full_adder.txt stat -liberty $(LIB)"
	grep -H -E "^ +[0-9]+ +[0-9.E+]+ +cells|^ +[0-9]+ +cells" $(BUILD)/size/*.txt
