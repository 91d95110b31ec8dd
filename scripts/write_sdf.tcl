# Standard delay file of the routed layout for one corner, for netlist simulation with delays

source [file join [file dirname [info script]] layout_views.tcl]

set sdf_out [need_env SDF_OUT]

read_layout
set mode [read_mode]
set parasitics [read_parasitics]
if {![propagate_if_built]} {
    puts "ERROR: the layout has no clock trees, so its clock delays would be ideal"
    exit 1
}

# The netlist is flat and its instance names hold dots, so the divider must be the slash
file mkdir [file dirname $sdf_out]
write_sdf -divider / -digits 4 -no_timestamp -no_version $sdf_out
puts "write_sdf: $corner, $mode mode, parasitics $parasitics, into $sdf_out"
