# One self-contained SDC from a mode's file, with each project file that it sources written in place
# usage: tclsh scripts/flatten_sdc.tcl [-references TABLE] MODE.sdc OUT.sdc [drop-pattern]

set references ""
if {[lindex $argv 0] eq "-references"} {
    set argv [lassign $argv - references]
}
lassign $argv top_file out_file drop_pattern

# With -references, the line that sources the sign-off helper becomes a block that fixes each
# clock's reference register from the table of scripts/clock_references.py, and the helper's
# at_mean_arrival becomes mean_arrival_reference, so that the copy reads in any timer
proc reference_block {table_path} {
    set table [open $table_path]
    set header [gets $table]
    if {$header ne "clock\tcorner\tregisters\tearliest\tlatest\tmean\treference\treference_arrival"} {
        error "flatten_sdc: $table_path has the header '$header'"
    }
    set clocks {}
    set corners {}
    while {[gets $table line] >= 0} {
        lassign [split $line \t] clock corner registers earliest latest mean reference arrival
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        if {$corner ni $corners} {
            lappend corners $corner
        }
        set pin($clock) $reference
        set figures($clock,$corner) [format "%.3f / %.3f" $mean $arrival]
    }
    close $table
    if {![llength $clocks]} {
        error "flatten_sdc: no clock in $table_path"
    }

    set text "# In this copy each clock's budgets refer to the clock pin of the register nearest that mean\n"
    append text "# at every corner, found on the routed layout that these views come from, so a timer reads\n"
    append text "# the routed tree's latency at the corner it times. Clock arrival in ns, mean of the\n"
    append text "# registers / reference register:\n"
    append text "#\n"
    set row [format "#   %-10s" clock]
    foreach corner $corners {
        append row [format " %-15s" $corner]
    }
    append text [string trimright $row]\n
    foreach clock $clocks {
        set row [format "#   %-10s" $clock]
        foreach corner $corners {
            if {![info exists figures($clock,$corner)]} {
                error "flatten_sdc: $table_path has no $corner row for $clock"
            }
            append row [format " %-15s" $figures($clock,$corner)]
        }
        append text [string trimright $row]\n
    }
    append text "#\n"
    append text "# The views are of the routed block, so its clocks are propagated.\n"
    append text "set_propagated_clock \[all_clocks\]\n"
    append text "set mean_arrival_pins {\n"
    foreach clock $clocks {
        append text "    $clock {$pin($clock)}\n"
    }
    append text "}\n"
    append text "proc mean_arrival_reference {clock} {\n"
    append text "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$::mean_arrival_pins \$clock\]\]\]\n"
    append text "}\n"
    return $text
}

proc inline {path drop_pattern} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            set included [file join [file dirname $path] $name]
            append text "# --- begin $name\n"
            append text [inline $included $drop_pattern]
            append text "# --- end $name\n"
            continue
        }
        if {$::references ne "" && [regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {![string match */signoff/sdc.tcl $sourced]} {
                error "flatten_sdc: $path sources $sourced, which is not part of the constraints"
            }
            append text [reference_block $::references]
            incr ::replaced
            continue
        }
        if {$::references ne ""} {
            set line [string map {at_mean_arrival mean_arrival_reference} $line]
        }
        if {[regexp {\[info script\]} $line]} {
            error "flatten_sdc: $path refers to its own place in a way this script does not follow: $line"
        }
        if {$drop_pattern ne "" && [regexp $drop_pattern $line]} {
            incr ::dropped
            continue
        }
        append text $line\n
    }
    return [string trimright $text \n]\n
}

set dropped 0
set replaced 0
set text [inline $top_file $drop_pattern]
if {$drop_pattern ne "" && !$dropped} {
    error "flatten_sdc: no line of $top_file matches '$drop_pattern'"
}

# A self-contained copy reads nothing else
if {$references ne ""} {
    if {$replaced != 1} {
        error "flatten_sdc: $top_file sources the sign-off helper $replaced times, not once"
    }
    foreach {pattern what} {{(^|[;\[\{]\s*)source\s} "a source command" {/opt/} "a path outside the folder" \
                            {::env\(} "an environment variable" {at_mean_arrival} "the helper's at_mean_arrival"} {
        if {[regexp -line -- $pattern $text match]} {
            error "flatten_sdc: the copy of $top_file still holds $what: $match"
        }
    }
}
set out [open $out_file w]
puts $out "# Generated by scripts/flatten_sdc.tcl from [file tail $top_file] and the files it sources"
if {$drop_pattern ne ""} {
    puts $out "# Left out: $dropped lines matching '$drop_pattern'"
}
puts -nonewline $out $text
close $out
