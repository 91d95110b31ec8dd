# Layout constraints: functional timing with scan_en left free, so that the shift paths get hold
# repair once the chains are stitched. The flow reads a copy of this file from its results
# folder, so it finds the shared file through CONSTRAINTS_DIR.
set sdc_mode flow
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    source [file join $::env(CONSTRAINTS_DIR) aisrx.sdc]
} else {
    source [file join [file dirname [info script]] aisrx.sdc]
}
