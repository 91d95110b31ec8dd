# Routing bounds of the capture cancel ECO's long nets, with laypnr's set_net_routing, sourced by
# flow/eco_cancel.tcl before its routing. The shared COMMAND term crosses 1.7 mm of the die to the
# decode in two hops and the new register's output 0.6 mm to the cancel term, and on met3 and
# met4 they cross the fewest wires between the rows.
foreach name {eco_command_write_n_west eco_command_write_n eco_cap_cancel_far} {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        error "eco_routing.tcl: no net $name"
    }
    set_net_routing -layers met3-met4 $name
}
utl::info FLW 935 "ECO: the COMMAND term's two hops and eco_cap_cancel_far bounded to met3-met4"
