# Placed layout and estimated congestion as PNG files
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF)
file mkdir $::env(PICTURE_DIR)

# Cells as a density map, since single cells are under a pixel at this size; the supply
# straps would hide them
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 800 {*}$plain -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_DIR)/placed.png

save_image -width 800 {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(PICTURE_DIR)/congestion.png
