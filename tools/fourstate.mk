# Four-state simulator: compile and run one bench run
# $(1) file list, $(2) seed, $(3) plusargs
ifndef FOURSTATE_SIM
FOURSTATE_SIM = poppy sim -f $(1) --top aisrx_tb --seed $(2) --timescale 1ns/1ps $(3)
endif
