tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_fd_sc_hd__sdlclkp_1.v
tb/aisrx_tb.sv
