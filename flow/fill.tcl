# Fill cells in every gap of the rows

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 9_route
set reports $build_dir/reports

filler_placement $fill_cells
global_connect
require_connected_supplies
check_placement -verbose
require_clean_route $reports/drc_fill.rpt

save_stage 10_fill
