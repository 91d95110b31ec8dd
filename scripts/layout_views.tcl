# Layout, views and constraints of one corner and mode for the project's own timing checks

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "ERROR: cannot read $path"
        exit 2
    }
    return $path
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [need_env FLOW_HOME]/platforms/sky130hd
set cell_lib_dir [need_env PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_dir [env_or KIT_DIR $project_dir/build/flow/kit]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Corners as the sign-off defines them: slow with max RC, fast with min RC, typical with nominal
set corner [need_env CORNER]
array set corner_lib {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
}
array set corner_rc {ss max ff min tt nom}
if {![info exists corner_lib($corner)]} {
    puts "ERROR: unknown corner $corner"
    exit 2
}

proc read_layout {} {
    global platform_dir kit_dir sram cell_lib_dir corner corner_lib
    read_lef [need_file $platform_dir/lef/sky130_fd_sc_hd.tlef]
    read_lef [need_file $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
    read_lef [need_file $kit_dir/$sram.lef]
    # The SRAM has a typical view only, so it is read at every corner
    read_liberty [need_file $cell_lib_dir/$corner_lib($corner)]
    read_liberty [need_file $kit_dir/$sram.lib]
    read_def [need_file [need_env DEF]]
}

proc read_mode {} {
    global project_dir
    set mode [need_env MODE]
    set sdc [need_file $project_dir/constraints/$mode.sdc]
    # The constraints find their shared file and the sign-off helper from the project root
    set here [pwd]
    cd $project_dir
    read_sdc $sdc
    cd $here
    return $mode
}

proc read_parasitics {} {
    global platform_dir
    set spef [env_or SPEF ""]
    if {$spef ne ""} {
        read_spef [need_file $spef]
        return "extracted ([file tail $spef])"
    }
    # Placement estimates serve only to try a check before the layout is routed
    if {[env_or PARASITICS ""] eq "placement"} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        return "estimated from placement"
    }
    puts "ERROR: no SPEF given, and placement estimates were not asked for"
    exit 2
}

# Input pins on the net of an instance pin or a top-level port
proc net_loads {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return {}
        }
        set net [get_nets -quiet [[$bterm getNet] getName]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# The clocks are propagated once a tree is built, that is once every clock port drives buffers
# or inverters alone. Before that the clock nets reach thousands of pins and their slew is
# meaningless, so clocks stay ideal.
proc clock_tree_built {} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set loads [net_loads $source]
            if {![llength $loads]} {
                return 0
            }
            foreach load $loads {
                set cell [get_cells -of_objects $load]
                set master [get_lib_cells -of_objects $cell]
                # Antenna diodes on the root net drive nothing
                if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
                    continue
                }
                if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc propagate_if_built {} {
    if {[clock_tree_built]} {
        set_propagated_clock [all_clocks]
        return 1
    }
    return 0
}
