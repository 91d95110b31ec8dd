# Routing of the capture cancel ECO in a scratch layout (flow/eco_hold.py hold): every net that
# the ECO did not touch is special wiring there, so the router can move none of its wires, and the
# nets that the ECO touched are routed around them. Reads 5_5_scratch.def and writes
# 5_5_scratch_routed.def and the router's violation report, which flow/eco_hold.py check judges.

set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_5_scratch.def

set routed {}
set list [open $::env(RESULTS_DIR)/5_5_reroute.txt]
foreach name [split [read $list]] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $list
set ordinary 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![dict exists $routed [$net getName]]} {
            error "ECO routing: [$net getName] is neither held nor to be routed"
        }
        incr ordinary
    }
}
utl::info FLW 933 "ECO routing: $ordinary nets to route among held wiring"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_ROUTING_TCL)
global_route -verbose

# Violations among held nets alone come from their special form and stay. The router is called
# again while a violation names a net to route, since each call goes on from the wires of the
# last; flow/eco_hold.py check then judges the report of the last call.
proc routed_violations {report routed} {
    if {![file exists $report]} {
        return 0
    }
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $routed $name]} {
                incr count
                break
            }
        }
    }
    close $file
    return $count
}

set drc_report $::env(REPORTS_DIR)/5_5_cancel_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
    file delete -force $drc_report
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1 -output_drc $drc_report
    set left [routed_violations $drc_report $routed]
    utl::info FLW 934 "ECO routing call $call: $left violations on the routed nets"
    if {$left == 0} {
        break
    }
}
if {![file exists $drc_report]} {
    close [open $drc_report w]
}
# Held nets keep their wires, so only the routed nets can break an antenna rule here
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_cancel_antennas.log]
if {$antennas > 0} {
    error "ECO routing: $antennas antenna violations on the routed nets"
}
write_def $::env(RESULTS_DIR)/5_5_scratch_routed.def
