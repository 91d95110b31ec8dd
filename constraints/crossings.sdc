# Clock-domain crossings, found by name in the netlist. The flow sources this file again after
# the scan flop swap, which makes the flops anew.

# Every first stage of a synchronizer is found by name: the meta register of
# sync_2ff and the meta_n register of rst_sync, with the bit index and the synthesis tag that
# the netlist adds.
set first_stages {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {(^|[./])meta(_n)?(\[[0-9]+\])?(\$.*)?$} [get_full_name $cell]]} {
        lappend first_stages $cell
    }
}
set first_stage_pins [get_pins -of_objects $first_stages -filter "direction == input && name == D"]
if {![llength $first_stage_pins]} {
    error "crossings.sdc: no synchronizer first stage found"
}

# Held words taken by an enable that follows a synchronized signal of the same crossing: the lane
# FIFO head register (lane to core), the core's copy of an APB request (APB to core) and the APB
# side's copy of the response (core to APB). Their enables are same-domain logic, so each
# exception names only the clock that sends the word.
proc crossing_pins {pattern what} {
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    set pins [get_pins -of_objects $cells -filter "direction == input && name == D"]
    if {![llength $pins]} {
        error "crossings.sdc: no $what register found"
    }
    return $pins
}
set lane_head_pins [crossing_pins {[./]head_(data|flag)(\[[0-9]+\])?(\$.*)?$} "lane FIFO head"]
set request_pins [crossing_pins {^u_csr[./]access_(write|addr|wdata)(\[[0-9]+\])?(\$.*)?$} "APB request copy"]
set response_pins [crossing_pins {^u_apb_slave[./](prdata|pslverr)(\[[0-9]+\])?(\$.*)?$} "APB response copy"]

# The reset pins are asynchronous and reach only the first stages of their reset synchronizers.
# They are bounded like every other crossing and have no hold check.
set reset_ports [get_ports {core_rst_n apb_rst_n lane_rst_n*}]
# Reset pin into its synchronizer: asynchronous, bounded, no hold check
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports -to $first_stage_pins
# Reset pin into its synchronizer: asynchronous, so hold is meaningless
set_false_path -hold -from $reset_ports -to $first_stage_pins

# Gray pointers, synchronized levels, the other domain's reset and the held words arrive from
# registers of another clock. Each bit is bounded to the Gray bus target, so a pointer change
# lands within one destination period and a held word is stable well before its enable. Hold is
# not checked because the two clocks have no fixed phase.
foreach source_clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 apb_clk} {
    # Crossing into a synchronizer: bounded to the Gray bus target
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks $source_clock] -to $first_stage_pins
    # Crossing into a synchronizer: asynchronous clocks, no hold relation
    set_false_path -hold -from [get_clocks $source_clock] -to $first_stage_pins
}
foreach lane {0 1 2 3} {
    # Lane FIFO word into the core's head register: bounded like the synchronizers
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to $lane_head_pins
    # Lane FIFO word into the core's head register: asynchronous clocks, no hold relation
    set_false_path -hold -from [get_clocks lane_clk$lane] -to $lane_head_pins
}
# APB request into the core's copy: bounded like the synchronizers
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks apb_clk] -to $request_pins
# APB request into the core's copy: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to $request_pins
# Core response into the APB side's copy: bounded like the synchronizers
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to $response_pins
# Core response into the APB side's copy: asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $response_pins
