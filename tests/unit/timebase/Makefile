# Timebase unit test
ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/timebase

SOURCES := $(RTL)/rst_sync.sv $(RTL)/timebase.sv timebase_tb.sv

.PHONY: run
run: $(BUILD)/Vtimebase_tb $(BUILD)/records.hex
	$(BUILD)/Vtimebase_tb +vectors=$(BUILD)

$(BUILD)/records.hex: gen_vectors.py $(ROOT)/model/aisrx/timebase.py
	python3 gen_vectors.py $(BUILD)

$(BUILD)/Vtimebase_tb: $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module timebase_tb \
		-Mdir $(BUILD) -o Vtimebase_tb $(SOURCES)
