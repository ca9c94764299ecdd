# Engineering changes on the routed database, one round

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 10_fill
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $build_dir/reports

# Timing on the routed wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slacks

# Open the round
remove_fillers
set before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

# Changes
# Each script under eco/ edits the database in turn: sizing, buffers, spare cells or repair_timing.
foreach change [lsort [glob -nocomplain eco/*.tcl]] {
    puts "eco: $change"
    source $change
}

# Only new and resized cells move
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $cells_before [$inst getName]]
    }
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
dict for {name signature} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
}

# Where four wire ends of one layer meet at a via, the sign-off's extraction loses a branch of the net
# although the layout is connected (run r13). flow/junction_nets.py lists such nets from the fill stage,
# and they are routed again.
set crowded {}
set crowded_file $reports/junction_nets.txt
if {[file exists $crowded_file]} {
    set handle [open $crowded_file]
    set crowded [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach name $crowded {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of $crowded_file is not in the design"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [llength $crowded] nets with crowded junctions, $touched nets to route again"

# The routing stage's two-cut vias are not made again here, so a clock net may not be routed again
foreach net [$block getNets] {
    if {$clock_two_cut_vias && [$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        error "eco: clock net [$net getName] would be routed again with single cuts"
    }
}
end_incremental_route "eco round" $reports/congestion_eco.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/drc_eco.rpt -verbose 1

# Close the round
filler_placement $fill_cells
global_connect
require_connected_supplies
check_placement -verbose
require_clean_route $reports/drc_eco.rpt
require_no_antennas $reports/antenna_eco.rpt

save_stage 11_eco
