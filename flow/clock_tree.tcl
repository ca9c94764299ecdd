# Clock tree with an early SRAM branch, then setup and hold repair at both corners

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
open_stage 6_placed
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# SRAM branch
# The tree builder turns a latency set on a sink pin into skew on purpose, so the SRAM clock pins
# are given the lead as a negative latency and end on a shorter branch of the same tree.
set sram_pins [sram_clock_pins]
set_clock_latency [expr {-$sram_clock_lead}] $sram_pins

# Root at the die's centre
# The tree builder would start its first branches wherever the trunk from the south pin ends, so
# the root buffer is placed by hand and kept.
set die [$block getDieArea]
set root [insert_buffer -net clk -buffer_cell $clock_root_cell -buffer_name clk_root -net_name clk_root \
    -location [list [microns [$die xCenter]] [microns [$die yCenter]]]]
detailed_placement
set_dont_touch $root

# Tree below the root
# Clock gates stay where synthesis put them, with no copies.
set tree_options {}
if {$clock_rule} {
    lappend tree_options -apply_ndr none
}
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
    -latency_as_skew -no_gate_clones {*}$tree_options

# The tree builder can hang its first branching cell below the root, at the centroid of its clusters,
# so that cell is moved to the die's centre as well.
lassign [clock_tree_root clk] top loads
if {$top ne "" && [$top getName] ne [$root getName]} {
    set box [$top getBBox]
    $top setLocation [expr {[$die xCenter] - [$box dx] / 2}] [expr {[$die yCenter] - [$box dy] / 2}]
    $top setPlacementStatus PLACED
    detailed_placement
}
report_clock_tree_root clk

# Tied SRAM inputs, around the tree's own cells
if {$sram_tie_reach > 0} {
    source flow/sram_ties.tcl
}

# Clock driver loads
source flow/clock_rule.tcl
source flow/em_corners.tcl
if {$clock_sram_driver_size} {
    size_sram_drivers $clock_sram_driver_size
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
place_ties_near
check_placement -verbose

global_connect
require_connected_supplies
require_fanout_tree scan_en $clock_fanout

# Clock rule and driver currents
estimate_parasitics -placement
if {$clock_rule} {
    assign_clock_rule
}

estimate_parasitics -placement
clock_driver_currents fast
report_corner_slacks
save_stage 7_clock_tree
