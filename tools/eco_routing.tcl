# Routing bounds of the capture cancel ECO's long net, with laypnr's set_net_routing, sourced by
# flow/eco_route.tcl before its routing among held wires. The new register's output crosses
# 1.4 mm of the channel between the first two SRAM rows from the register file to the cancel
# term, and on met3 and met4 it keeps off the local wiring on met1 and met2.
foreach name {eco_cap_cancel_far} {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        error "eco_routing.tcl: no net $name"
    }
    set_net_routing -layers met3-met4 $name
}
utl::info FLW 935 "ECO: eco_cap_cancel_far bounded to met3-met4"
