# Synthesis and layout programs, for flow/flow.mk

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)

# $(call synthesize,OUT_DIR,SRAM_LIB,RTL_FILES)
define synthesize
$(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1
endef
