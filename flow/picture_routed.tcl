# Routed layout as a PNG of about 800 pixels
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF)
file mkdir $::env(PICTURE_DIR)

# Signal routing only: the met5 and met4 supply straps would cover it
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_DIR)/routed.png
