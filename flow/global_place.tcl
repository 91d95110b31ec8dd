# After global placement: the MAC's stray cells into channel B, SRAM read-data registers and
# output buffers beside their macros, then the scan chains, which are stitched by location

source [file join [file dirname [info script]] mac_pull.tcl]
source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] sram_outputs.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
