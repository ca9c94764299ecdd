# Routing of an ECO's nets on a routed database, for eco/stage/*.tcl

# Every routed net outside the change is held as it is: it becomes a special net whose shapes are copied into
# special wires, which the detailed router and its rule check take as fixed. The router otherwise rips up and
# moves hundreds of neighbours, clock nets among them, and they lose the clock rule's two-cut vias. Their own
# wires are never written, so they come out exactly as in the base once the copies are gone.
proc hold_nets {names} {
    set block [ord::get_db_block]
    set keep [dict create]
    foreach name $names { dict set keep $name 1 }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $keep [$net getName]]} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        }
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_nets {held} {
    foreach net $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
}

proc route_eco_nets {names layers report} {
    global signal_layers clock_two_cut_vias
    set block [ord::get_db_block]
    set_net_routing -layers $layers [get_nets $names]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # The layer range stays the base's, and the new wires keep to their layers by set_net_routing
    set held [hold_nets $names]
    puts "eco: [llength $held] routed nets held"
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1] \
        -no_timing -output_drc $report -verbose 1

    # The clock rule's two-cut vias on the change's clock nets, which alone are not special now
    if {$clock_two_cut_vias} {
        source flow/clock_rule.tcl
        swap_clock_vias [file rootname $report]_clock_vias.rpt
    }
    release_nets $held
}
