# Band-select unit test: make -C tests/unit/bsel [TAPS_LIST="64 28"]
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/bsel
TAPS_LIST ?= 64 28 72
SEED ?= 1

RTL := $(ROOT)/rtl/aisrx_pkg.sv $(ROOT)/rtl/clk_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
       $(ROOT)/rtl/bsel_csa4.sv $(ROOT)/rtl/bsel.sv

.PHONY: all lint size recommended $(TAPS_LIST)

all: lint $(TAPS_LIST) recommended

lint:
	for taps in 28 32 36 40 44 48 52 56 60 64 68 72; do \
	  verilator --lint-only -Wall -GTAPS=$$taps lint.vlt $(RTL) --top-module bsel || exit 1; \
	done

$(TAPS_LIST):
	python3 gen_vectors.py --taps $@ --seed $(SEED) --out $(BUILD)/taps$@
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -GTAPS=$@ --top-module bsel_tb \
	  --Mdir $(BUILD)/taps$@/obj $(RTL) bsel_tb.sv -o bsel_tb > $(BUILD)/taps$@/build.log
	$(BUILD)/taps$@/obj/bsel_tb +dir=$(BUILD)/taps$@ | tee $(BUILD)/taps$@/run.log
	grep -q "^PASS bsel" $(BUILD)/taps$@/run.log && ! grep -q FAIL $(BUILD)/taps$@/run.log

# The set recommended for firmware, then a random set loaded mid-stream
recommended:
	python3 gen_vectors.py --taps 28 --seed $(SEED) --first-taps $(ROOT)/model/band_taps.hex --out $(BUILD)/recommended
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -GTAPS=28 --top-module bsel_tb \
	  --Mdir $(BUILD)/recommended/obj $(RTL) bsel_tb.sv -o bsel_tb > $(BUILD)/recommended/build.log
	$(BUILD)/recommended/obj/bsel_tb +dir=$(BUILD)/recommended | tee $(BUILD)/recommended/run.log
	grep -q "^PASS bsel" $(BUILD)/recommended/run.log && ! grep -q FAIL $(BUILD)/recommended/run.log

# Size estimate: generic synthesis, then kit cells with and without full-adder cells
LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH := read_liberty -lib $(LIB); read_slang $(filter-out %sdlclkp_1.v,$(RTL)) --top bsel; synth -top bsel

size:
	mkdir -p $(BUILD)/size
	TMPDIR=/tmp yosys -q -l $(BUILD)/size/plain.log -p "$(SYNTH); tee -o $(BUILD)/size/generic.txt stat; \
	  dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; tee -o $(BUILD)/size/plain.txt stat -liberty $(LIB)"
	TMPDIR=/tmp yosys -q -l $(BUILD)/size/full_adder.log -p "$(SYNTH); extract_fa; techmap -map full_adder_map.v; \
	  dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; tee -o $(BUILD)/size/full_adder.txt stat -liberty $(LIB)"
	grep -H -E "^ +[0-9]+ +[0-9.E+]+ +cells|^ +[0-9]+ +cells" $(BUILD)/size/*.txt
