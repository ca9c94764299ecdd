# Global routing, with setup and hold repair on its wires

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 7_clock_tree
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Congestion
set reports $build_dir/reports
file mkdir $reports
set congestion $reports/congestion_global_route.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
require_no_overflow $congestion

# Repair on global wires
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
require_no_overflow $congestion

global_connect
require_connected_supplies

estimate_parasitics -global_routing
write_timing_summary 8_global_route
save_stage 8_global_route
