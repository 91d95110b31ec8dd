# Capture cancel ECO, its last step: takes the database of flow/eco_cancel.tcl (5_5_placed.odb),
# puts the new cells on the sites that flow/eco_sites.py chose and gives the touched nets the
# wiring that they got among held wires (flow/eco_route.tcl, replayed from flow/eco_hold.py
# wires), then fill and the timing of the changed cones. Writes 5_route.odb of the eco flow
# variant, from which the flow's finish writes the final views.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_placed.odb $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sites, and larger cells where an earlier round's timing asked for them
set added {}
set sites [open $::env(RESULTS_DIR)/5_5_sites.txt]
foreach line [split [read $sites] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name x y orient master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO: site line '$line' names no instance or cell"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster $master
    }
    # DEF orientations in odb's names
    if {![dict exists {N R0 S R180 FN MY FS MX} $orient]} {
        error "ECO: orientation $orient in '$line' is not read"
    }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}
close $sites
set expected [split [string trim [exec cat $::env(RESULTS_DIR)/5_5_new_cells.txt]] \n]
if {[lsort [lmap inst $added { $inst getName }]] ne [lsort $expected]} {
    error "ECO: the sites file does not name exactly the new cells"
}
check_placement -verbose

# Wiring of the touched nets, replayed with odb's wire encoder; every other net keeps its wires
set replayed {}
set encoder ""
set file [open $::env(RESULTS_DIR)/5_5_wires.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    set words [split $line]
    switch -- [lindex $words 0] {
        net {
            if {$encoder ne ""} {
                $encoder end
            }
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                error "ECO: no net [lindex $words 1] for its wiring"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            lappend replayed $net
        }
        path {
            set layer [$tech findLayer [lindex $words 1]]
            if {$layer eq "NULL"} {
                error "ECO: no layer in '$line'"
            }
            $encoder newPath $layer ROUTED
        }
        point {
            $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via eq "NULL"} {
                error "ECO: no technology via in '$line'"
            }
            $encoder addTechVia $via
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        default {
            error "ECO: unread wiring line '$line'"
        }
    }
}
if {$encoder ne ""} {
    $encoder end
}
close $file
set expected [split [string trim [exec cat $::env(RESULTS_DIR)/5_5_reroute.txt]] \n]
if {[lsort [lmap net $replayed { $net getName }]] ne [lsort $expected]} {
    error "ECO: the wiring file does not hold exactly the touched nets"
}
utl::info FLW 938 "ECO: wiring of [llength $replayed] nets replayed, [llength $added] cells on their sites"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_final_antennas.log]
if {$antennas > 0} {
    error "ECO: $antennas antenna violations on the replayed layout"
}

# Fill
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Change list: the D pins of the cleared registers and of the new one are the cones' endpoints
set cleared {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] \n] {
    if {[lindex [split $line \t] 0] eq "cleared"} {
        lappend cleared [lindex [split $line \t] 1]
    }
}
close $changes

# Timing of the changed cones on the sign-off's extraction (scripts/extract_rc.tcl, maximum RC
# for the slow corner and minimum for the fast one): the D pins of the cleared registers and of the
# new register for setup and hold, and the pins of the new cells for slew and load. A miss sizes
# up the new cells on it within their family, and the ECO places and routes them again. No other
# cell is touched.
set project [file normalize [file join $::env(CONSTRAINTS_DIR) ..]]
set kit [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]

proc cone_extract {project kit} {
    set base $::env(RESULTS_DIR)/5_5_cancel
    write_def $base.def
    foreach {scene corner} {slow ss fast ff} {
        file delete -force ${base}_$scene.status
        exec sh -c "DEF=$base.def CORNER=$corner KIT_DIR=$kit SPEF_OUT=${base}_$scene.spef \
            openroad -exit -no_init -threads 1 $project/scripts/extract_rc.tcl > ${base}_$scene.log 2>&1; \
            echo \$? > ${base}_$scene.status" &
    }
    foreach scene {slow fast} {
        while {![file exists ${base}_$scene.status]} {
            after 2000
        }
        set status [string trim [exec cat ${base}_$scene.status]]
        if {$status ne "0"} {
            error "ECO: extraction at $scene exited $status (${base}_$scene.log)"
        }
        read_spef -corner $scene ${base}_$scene.spef
    }
    file delete $base.def
}

set endpoints {}
foreach name [concat $cleared [list {u_csr.cap_cancel$_DFF_PP0_}]] {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {$pin eq ""} {
        error "ECO: no pin $name/D in the timer"
    }
    lappend endpoints $pin
}
set added_names [lmap inst $added { $inst getName }]

proc cone_misses {endpoints added_names setup_margin report} {
    set missed {}
    set file [open $report w]
    foreach pin $endpoints {
        foreach {delay scene limit} [list max slow $setup_margin min fast 0.0] {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay -scene $scene] 0]
            if {$path eq ""} {
                error "ECO: no timing path to [get_full_name $pin]"
            }
            set slack [get_property $path slack]
            puts $file [format "%-60s %-5s %-4s %8.3f" [get_full_name $pin] $scene $delay $slack]
            if {$slack < $limit} {
                foreach point [get_property $path points] {
                    set inst [get_full_name [[get_property $point pin] instance]]
                    if {$inst in $added_names && $inst ni $missed} {
                        lappend missed $inst
                    }
                }
            }
        }
    }
    report_check_types -max_slew -max_capacitance -violators > $report.limits
    set limits [open $report.limits]
    foreach line [split [read $limits] \n] {
        foreach name $added_names {
            if {[string first "$name/" $line] >= 0 && $name ni $missed} {
                lappend missed $name
            }
        }
    }
    close $limits
    close $file
    return $missed
}

cone_extract $project $kit
set missed [cone_misses $endpoints $added_names $setup_margin $::env(REPORTS_DIR)/5_5_cancel_cones.rpt]
set resized {}
foreach name $missed {
    set inst [$block findInst $name]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        continue
    }
    foreach candidate {2 4 8 12 16} {
        if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
            lappend resized [list $name ${family}_$candidate]
            break
        }
    }
}
utl::info FLW 937 "ECO: [llength $missed] new cells on missed cone paths or limits, [llength $resized] to size up"
if {[llength $missed]} {
    # A larger cell needs its own site and wiring, so the ECO's make recipe takes the list back to
    # flow/eco_sites.py and routes again, once. A miss in that second round stops the ECO.
    if {$::env(ECO_ROUND) > 1 || [llength $resized] == 0} {
        error "ECO: the changed cones miss in round $::env(ECO_ROUND) ([join $missed {, }])"
    }
    set file [open $::env(RESULTS_DIR)/5_5_resize.txt a]
    foreach pair $resized {
        puts $file [join $pair " "]
    }
    close $file
    utl::warn FLW 939 "ECO: [llength $resized] new cells sized up; sites and routing again"
    exit 0
}

set record [open $::env(REPORTS_DIR)/5_5_cancel_changes.rpt w]
puts $record "cells added [llength $added]"
foreach inst $added {
    lassign [eco_center $inst] x y
    puts $record [format "  %-32s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $record "nets routed again [llength $replayed]"
foreach net $replayed {
    puts $record "  [$net getName] [$net getSigType]"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
