# After global routing: antenna repair with a 30% margin below the rules, so that the detailed
# routes, which differ from the guides, stay under them too, then the mcon blockages that
# detailed routing needs

repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file join [file dirname [info script]] mcon_keepout.tcl]
