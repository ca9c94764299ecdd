# Global placement, timing-driven

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 3_grid

set_routing_layers -signal [join $signal_layers -]
require_constrained $build_dir/check_setup_global_place.rpt

global_placement -timing_driven -density $place_density

save_stage 4_global_place
