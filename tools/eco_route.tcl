# Routing of an ECO's nets on a routed database, for eco/stage/*.tcl

source flow/clock_rule.tcl

# Every routed net outside the change is held as it is by making it special for the detailed route, which
# then takes its wire as fixed. The router otherwise rips up and moves hundreds of neighbours, clock nets among
# them, and they lose the clock rule's two-cut vias. A copy of the shapes as special wires beside the wire gave
# every cut twice (454,410 cut markers in the rule check), so the wire alone stands.
proc hold_nets {names} {
    set keep [dict create]
    foreach name $names { dict set keep $name 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $keep [$net getName]]} continue
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_nets {held} {
    foreach net $held { $net clearSpecial }
}

proc route_eco_nets {names layers report} {
    global clock_two_cut_vias
    set block [ord::get_db_block]
    set_net_routing -layers $layers [get_nets $names]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # The detailed route keeps to the change's own layers. With every other net held, a lower top layer no
    # longer routes anew the nets that reach above it, and the long flag net climbed to Metal4 and Metal5 for
    # short jogs under the base's range, which changed Via3, Metal4 and more for a few shapes.
    set held [hold_nets $names]
    puts "eco: [llength $held] routed nets held"
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $layers -] end] \
        -no_timing -output_drc $report -verbose 1

    # The clock rule's two-cut vias on the change's clock nets, which alone are not special now
    if {$clock_two_cut_vias} {
        swap_clock_vias [file rootname $report]_clock_vias.rpt
    }
    release_nets $held
}
