#!/usr/bin/env tclsh
# Chain lengths for the scan shift testbench, from the layout's chain table

lassign $argv table_file out_file
if {$out_file eq ""} {
    puts stderr "usage: chains.tcl SCAN_CHAINS.tsv OUT.svh"
    exit 2
}

set file [open $table_file]
gets $file header
if {[lrange [split $header \t] 0 2] ne {chain position clock}} {
    puts stderr "$table_file: unexpected header: $header"
    exit 2
}
set lengths [dict create]
set clocks [dict create]
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] chain position clock instance
    if {![string is integer -strict $chain] || ![string is integer -strict $position] || $instance eq ""} {
        puts stderr "$table_file:$line_number: cannot read: $line"
        exit 2
    }
    # Rows of a chain come in order, position 0 next to scan_in
    set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    if {$position != $expected} {
        puts stderr "$table_file:$line_number: chain $chain position $position, $expected expected"
        exit 2
    }
    dict set lengths $chain [expr {$expected + 1}]
    if {[dict exists $clocks $chain] && [dict get $clocks $chain] ne $clock} {
        puts stderr "$table_file:$line_number: chain $chain changes clock to $clock"
        exit 2
    }
    dict set clocks $chain $clock
}
close $file

set count [dict size $lengths]
for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts stderr "$table_file: chains are not numbered 0 to [expr {$count - 1}]"
        exit 2
    }
}

set out [open $out_file w]
puts $out "// Written by tests/scan/chains.tcl from [file tail $table_file]"
puts $out "localparam int CHAINS = $count;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] {, }]};"
puts $out "localparam string CHAIN_CLOCK \[CHAINS\] = '{[join [lmap chain [lsort -integer [dict keys $clocks]] { string cat \" [dict get $clocks $chain] \" }] {, }]};"
close $out
puts "chains: $count, lengths [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }]"
