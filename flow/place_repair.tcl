# After the placement repair: its new ingress cells join the fence, then legalize again
source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
estimate_parasitics -placement
