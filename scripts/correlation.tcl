# Slack and slew of listed endpoints and pins, for the flow-against-sign-off table

source [file join [file dirname [info script]] layout_views.tcl]

# Port delays count from the mean clock arrival of the built tree, as in the sign-off
read_layout
read_parasitics
set ::clock_tree_built 1
read_mode
set_propagated_clock [all_clocks]

# Names come as the reports print them, with brackets that are no wildcards
proc find_pin {name} {
    if {[string first / $name] < 0} {
        return [get_ports -quiet $name]
    }
    set pin [sta::find_pin $name]
    return [expr {$pin eq "NULL" ? "" : $pin}]
}

set list [open [need_file [need_env LIST]]]
set out [open [need_env REPORT].new w]
foreach line [split [read $list] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] kind name
    set pin [find_pin $name]
    if {![llength $pin]} {
        puts "ERROR: no pin or port $name"
        exit 2
    }
    if {$kind eq "setup"} {
        set value [get_property $pin slack_max]
    } elseif {$kind eq "slew"} {
        set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    } else {
        puts "ERROR: unknown kind $kind"
        exit 2
    }
    if {![string is double -strict $value]} {
        puts "ERROR: no $kind at $name"
        exit 2
    }
    puts $out "$kind\t$name\t$value"
}
close $list
close $out
file rename -force [need_env REPORT].new [need_env REPORT]
