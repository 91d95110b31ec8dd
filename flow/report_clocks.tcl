# Clock skew and insertion delay per clock and corner, over every register and SRAM clock pin.
# The arrival at each pin is taken midway between its early and late value, so the derates do
# not count as skew.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    foreach scene $scenes {
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        foreach line [split $text \n] {
            if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> clock early late]} {
                dict lappend arrivals $clock $scene [expr {($early + $late) / 2}]
                break
            }
        }
    }
}

set report [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
puts $report [format "%-10s %-6s %6s %9s %9s %9s" clock corner sinks min_ns max_ns skew_ns]
dict for {clock by_scene} $arrivals {
    set times [dict create]
    foreach {scene time} $by_scene {
        dict lappend times $scene $time
    }
    dict for {scene values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-10s %-6s %6d %9.3f %9.3f %9.3f" $clock $scene [llength $values] $low $high \
            [expr {$high - $low}]]
    }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clocks.rpt]
