# Scan shift mode, every clock at 25 MHz
set sdc_mode shift
source [file join [file dirname [info script]] aisrx.sdc]
