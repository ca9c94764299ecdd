# Routing of an ECO's nets on a routed database, for eco/stage/*.tcl

proc route_eco_nets {names layers report} {
    global signal_layers
    set block [ord::get_db_block]
    set_net_routing -layers $layers [get_nets $names]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # The layer range stays the base's, because the router routes anew every net with wire above its top
    # layer. The new wires keep to their layers by set_net_routing instead, and go in among the old ones.
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1] \
        -no_timing -output_drc $report -verbose 1
}
