# tools/synth.tcl run unchanged, with synthesize also writing its inner stages for the proof

set stages_dir [file join [lindex $argv 0] stages]
file mkdir $stages_dir

rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages_dir
}

# Four threads for this side run; the netlist is the same at any thread count
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain [expr {min($count, 4)}]
}

source [file join [file dirname [info script]] .. synth.tcl]
