# Electrical repair and legal placement

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 5_scan_chains

set_routing_layers -signal [join $signal_layers -]

# Every port meets a buffer of its own, never the registers or gates behind it directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# Spare cells among the placed logic, fixed where legalization puts them
source flow/spare_cells.tcl
detailed_placement
file mkdir $build_dir/reports
fix_spare_modules $modules $build_dir/reports/spares_6_placed.txt
check_placement -verbose

# Supplies of the buffers that repair added
global_connect
require_connected_supplies

save_stage 6_placed
