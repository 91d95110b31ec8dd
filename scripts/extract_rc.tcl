# Parasitics of the routed layout for one corner

source [file join [file dirname [info script]] layout_views.tcl]

set rules [need_file [need_env PDK_ROOT]/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rc($corner).calibre]
set spef_out [need_env SPEF_OUT]
read_layout

# A DEF without wires would extract to nothing and time as ideal
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
        if {$routed > 1000} {
            break
        }
    }
}
if {$routed <= 1000} {
    puts "ERROR: [need_env DEF] has no routing to extract"
    exit 1
}

# Cut resistances in ohms, as the sign-off's extraction sets them
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef_out]
write_spef $spef_out
puts "extract_rc: $corner from [file tail $rules] into $spef_out"
