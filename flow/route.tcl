# Antenna repair on the global routes, detailed routing and its checks

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 8_global_route
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports

# Guides
if {![grt::have_routes]} {
    set congestion $reports/congestion_route.rpt
    file delete -force $congestion
    global_route -congestion_report_file $congestion -congestion_iterations 100
    require_no_overflow $congestion
}

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
place_ties_near
check_placement -verbose
global_connect

# Detailed routing within Metal1 to Metal5
set route_layers [list -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1]]
detailed_route {*}$route_layers -output_drc $reports/drc_route.rpt -verbose 1
source flow/crosstalk_repair.tcl

# Setup and hold on extracted wires
# Hold at the fast corner loses most of its margin between global and extracted wires, so it is
# repaired once more here, to the same margin.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -route_args $route_layers
source flow/clock_rule.tcl
if {$clock_two_cut_vias} { swap_clock_vias $reports/drc_clock_vias.rpt }
global_connect
require_connected_supplies
require_clean_route $reports/drc_route.rpt
require_no_antennas $reports/antenna_route.rpt

extract_parasitics -for_timing {*}$extraction
write_timing_summary 9_route
save_stage 9_route
