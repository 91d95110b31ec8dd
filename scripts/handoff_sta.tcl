# Hand-off views of one mode and corner, read and timed in OpenSTA with nothing from outside the
# hand-off folder but the kit's libraries

foreach name {HANDOFF_DIR MODE CORNER OUTPUT PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set kit_libs [list [file normalize $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib] \
    [file normalize $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib]]
set cell_lib [lindex $kit_libs 0]/sky130_fd_sc_hd__$corner.lib
set sram_lib [lindex $kit_libs 1]/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Reads are refused outside the folder itself and the kit's library folders, so that a constraint
# that reaches further fails here as it would for the chip team
proc inside {path} {
    set folder [file dirname [file normalize $path]]
    return [expr {$folder eq $::handoff_dir || $folder in $::kit_libs}]
}
proc need {path} {
    if {![inside $path]} {
        error "$path is outside the hand-off folder and the kit's libraries"
    }
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}
rename open open_anywhere
proc open {path {access r} args} {
    if {$access ne "r" || ![inside $path]} {
        error "open $path $access: only files of the hand-off folder are read here"
    }
    return [open_anywhere $path $access {*}$args]
}
rename source source_anywhere
proc source {args} {
    return [uplevel 1 [list source_anywhere {*}[lrange $args 0 end-1] [need [lindex $args end]]]]
}

proc ns {value} {
    return [format %.3f $value]
}

if {[catch {
    read_liberty [need $cell_lib]
    read_liberty [need $sram_lib]
    read_verilog [need $handoff_dir/aisrx.v]
    link_design aisrx
    read_spef [need $handoff_dir/aisrx_$corner.spef]
    read_sdc [need $handoff_dir/aisrx_$mode.sdc]
} message]} {
    puts "Error: [regsub {^Error: } $message {}]"
    exit 1
}

# Loaded nets without parasitics. The unloaded outputs of adders and of the flow's antenna loads
# have no wire, so the SPEF leaves them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "Error: cannot read the parasitic annotation report:\n$annotation"
    exit 1
}
set unannotated 0
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # A port's net carries the port's name; the timer takes no port in get_nets -of_objects
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr unannotated
    } else {
        incr unloaded
    }
}

# Timing checks of the constraints: unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_text { check_setup -verbose }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
set setup_lines [lsearch -all -inline -regexp [split $setup_text \n] {\S}]

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

# Each clock's reference register against the mean arrival at its registers
set reference_rows {}
set reference_faults {}
if {![info exists ::mean_arrival_pins]} {
    puts "Error: aisrx_$mode.sdc sets no reference registers (mean_arrival_pins)"
    exit 1
}
dict for {clock name} $::mean_arrival_pins {
    set pin [get_pins $name]
    set sum 0.0
    set count 0
    foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $register] is_macro]} {
            continue
        }
        set sum [expr {$sum + ([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend reference_rows [list $clock $count [ns $mean] [ns $arrival] $name]
    if {abs($arrival - $mean) > 0.05} {
        lappend reference_faults "$clock: the reference register is [ns [expr {$arrival - $mean}]] ns off the mean"
    }
}

# Worst slack of the paths through every data port, for the notes; "-" where no path is timed,
# as at the unread address bits and at ports held by case analysis
proc port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst "-"
    foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set ports_file [open_anywhere ${output}_ports.tsv w]
puts $ports_file "port\tdirection\tsetup_slack\thold_slack"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $ports_file [join [list [get_full_name $port] [get_property $port direction] \
        [port_slack $port max] [port_slack $port min]] \t]
}
close $ports_file
write_sdc -no_timestamp ${output}.sdc

# The block's own timing view of this corner
if {[catch {read_liberty [need $handoff_dir/aisrx_$corner.lib]} message]} {
    puts "Error: $message"
    exit 1
}
set view_pins 0
set view_missing {}
foreach port [get_ports *] {
    if {[llength [get_lib_pins -quiet aisrx_$corner/aisrx/[get_full_name $port]]]} {
        incr view_pins
    } else {
        lappend view_missing [get_full_name $port]
    }
}

set failures [concat $reference_faults [lmap name $view_missing { string cat "no pin $name in aisrx_$corner.lib" }]]
if {$unannotated} {
    lappend failures "$unannotated drivers without parasitics"
}

set out [open_anywhere ${output}.rpt w]
foreach channel [list stdout $out] {
    puts $channel "Hand-off timing, mode $mode, corner $corner, in OpenSTA"
    puts $channel "hand-off files: aisrx.v aisrx_$corner.spef aisrx_$mode.sdc aisrx_$corner.lib"
    puts $channel "kit files: [file tail $cell_lib] [file tail $sram_lib]"
    puts $channel ""
    puts $channel [format "%-34s %s" "worst setup slack (ns)" [ns $setup_slack]]
    puts $channel [format "%-34s %s" "worst hold slack (ns)" [ns $hold_slack]]
    puts $channel [format "%-34s %d" "unconstrained endpoints" $unconstrained]
    puts $channel [format "%-34s %d (%d more drive nothing)" "loaded drivers without parasitics" $unannotated $unloaded]
    puts $channel [format "%-34s %d of %d" "ports in the timing view" $view_pins [llength [get_ports *]]]
    puts $channel ""
    puts $channel [format "%-10s %9s %9s %9s  %s" clock registers mean_ns ref_ns reference]
    foreach row $reference_rows {
        puts $channel [format "%-10s %9s %9s %9s  %s" {*}$row]
    }
    if {[llength $setup_lines]} {
        puts $channel ""
        puts $channel "check_setup:"
        foreach line $setup_lines {
            puts $channel "  $line"
        }
    }
    puts $channel ""
    foreach failure $failures {
        puts $channel "FAIL: $failure"
    }
    puts $channel [format "handoff-sta %s %s: setup %s ns, hold %s ns, %d unconstrained endpoints, %s" \
        $mode $corner [ns $setup_slack] [ns $hold_slack] $unconstrained \
        [expr {[llength $failures] ? "[llength $failures] failures" : "read clean"}]]
}
close $out
exit [expr {[llength $failures] ? 1 : 0}]
