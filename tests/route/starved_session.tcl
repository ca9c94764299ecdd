# Incremental global route on a starved grid, which must stop with the session's name (design review R55)
# Run on a scratch copy of a build: BUILD_DIR=DIR laypnr -exit tests/route/starved_session.tcl

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_stage 8_global_route
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Nine tenths of every routing layer held back
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.9
}

# 3,000 nets marked for the session
global_route -start_incremental
set marked 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [$net getFirstOutput]
    $net setDoNotTouch 0
    [$driver getInst] setDoNotTouch 0
    $driver disconnect
    $driver connect $net
    if {[incr marked] >= 3000} break
}
puts "starved session: $marked nets marked"

file mkdir $build_dir/reports
end_incremental_route "starved session" $build_dir/reports/congestion_starved.rpt
error "starved session: closed without an error on a starved grid"
