# Metal-only trial change: phase_valid leaves through the nearest spare inverter

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set trial_dir $::env(TRIAL_DIR)
set ::clock_tree_built 1
read_db $build_dir/final/$design.odb
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The port's driver and the unused spare inverter nearest to it
set port_net [[$block findBTerm phase_valid] getNet]
set driver ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}
if {$driver eq ""} {
    error "phase_valid has no driving cell"
}
lassign [[$driver getInst] getLocation] driver_x driver_y
set inverter ""
set nearest inf
foreach inst [$block getInsts] {
    if {![string match spare_*_inv_* [$inst getName]]} continue
    if {![string match spare_* [[[$inst findITerm A] getNet] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set inverter $inst
    }
}
puts "trial: [[$driver getInst] getName] drives phase_valid, [$inverter getName] is [format %.1f [microns $nearest]] um from it"

# Metal fill comes off for the change and goes back after it
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# The change, with the wires of every net whose pins changed taken off
# The spare and its tie net are released from do-not-touch first, as any ECO that takes a spare must.
global_route -start_incremental
set tie_net [[$inverter findITerm A] getNet]
$inverter setDoNotTouch 0
$tie_net setDoNotTouch 0
set inner_net [odb::dbNet_create $block trial_phase_valid_n]
$driver disconnect
$driver connect $inner_net
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $inner_net
[$inverter findITerm Y] connect $port_net
foreach net [list $port_net $inner_net $tie_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $trial_dir/drc_trial.rpt -verbose 1
require_clean_route $trial_dir/drc_trial.rpt

# Fill again, with the flow's own rules
set core [$block getCoreArea]
density_fill -rules $build_dir/reports/metal_fill.json -area [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]

file mkdir $trial_dir/final
write_db $trial_dir/final/$design.odb
write_def $trial_dir/final/$design.def
write_verilog -remove_cells $fill_cells $trial_dir/final/$design.v
