# Placed timing at the slow corner in functional mode, with the worst paths by unit

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_wns -digits 3 > $reports/place_func_ss_wns.rpt
report_tns -digits 3 > $reports/place_func_ss_tns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 -fields {slew cap fanout} \
    > $reports/place_func_ss_paths.rpt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.5 \
    -format summary -digits 3 > $reports/place_func_ss_critical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_func_ss_drv.rpt

# Endpoints within 0.5 ns of failing, by the units of their start and end
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}
set counts [dict create]
set worst [dict create]
set file [open $reports/place_func_ss_critical.rpt]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
        continue
    }
    set key "[unit_of $start] -> [unit_of $end]"
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
close $file
set out [open $reports/place_func_ss_units.rpt w]
puts $out [format "%-40s %8s %10s" "start unit -> end unit" endpoints worst_ns]
set rows [lmap key [dict keys $worst] { list $key [dict get $worst $key] }]
foreach row [lsort -real -index 1 $rows] {
    lassign $row key slack
    puts $out [format "%-40s %8d %10.3f" $key [dict get $counts $key] $slack]
}
close $out
puts "placed func ss: [exec cat $reports/place_func_ss_wns.rpt] [exec cat $reports/place_func_ss_tns.rpt]"
