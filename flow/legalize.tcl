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

detailed_placement
check_placement -verbose

# Supplies of the buffers that repair added
global_connect
require_connected_supplies

save_stage 6_placed
