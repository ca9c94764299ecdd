# Lane groups against their posterior macros: register centres, write-bus length and write-path slack

source flow/settings.tcl
source flow/common.tcl
set stage $::env(LANE_STAGE)
if {$stage in {7_clock_tree 8_global_route 9_route 10_fill 11_eco 12_final}} {
    source flow/corners.tcl
    set ::clock_tree_built 1
} else {
    source flow/libraries.tcl
}
set_thread_count $::env(THREADS)
open_stage $stage
set block [ord::get_db_block]
set report $build_dir/reports/lanes_$stage.txt
file mkdir [file dirname $report]
set channel [open $report w]

# Posterior write bus of each group: lane m's posterior_out bit b goes to A_DIN[8 (m mod 8) + b] of its macro,
# through the wrapper's test multiplexer and any repair buffers. Returns each register's distance to its pin,
# the nets on the way and the worst slack.
proc write_paths {macro first} {
    set distances {}
    set nets {}
    set slack ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_lane\\?\[(\d+)\\?\]\.u_node\.posterior_out\\?\[(\d+)\\?\]} [$inst getName] -> lane bit]} continue
        if {$lane < $first || $lane >= $first + 8} continue
        set pin_name "A_DIN\[[expr {8 * ($lane - $first) + $bit}]\]"
        set iterm [$macro findITerm $pin_name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$inst getLocation] x y
        lappend distances [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set path [lindex [find_timing_paths -from [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
            -to [get_pins [$macro getName]/$pin_name] -path_delay max] 0]
        if {$path eq ""} { error "no timing path from [$inst getName] to [$macro getName]/$pin_name" }
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} { set slack $path_slack }
        foreach point [get_property $path points] {
            set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
    }
    if {[llength $distances] != 64} {
        error "[llength $distances] posterior write registers found for [$macro getName], not 64"
    }
    list $distances [dict values $nets] $slack
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    microns [$wire getLength]
}

estimate_parasitics -placement
puts $channel [format "%-6s %-8s %9s %6s %11s %11s %12s %9s" \
    group macro centre_um bits mean_reg_um max_reg_um routed_um slack_ns]
foreach {wrapper first} $lane_groups {
    set macro [find_macro $wrapper]
    lassign [lane_group_centre $first] x y
    set distance [microns [pin_edge_distance $macro $x $y]]
    lassign [write_paths $macro $first] distances nets slack
    set routed 0.0
    foreach net $nets {
        set routed [expr {$routed + [routed_length $net]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    puts $channel [format "%-6d %-8s %9.0f %6d %11.0f %11.0f %12.0f %9.3f" [expr {$first / 8}] $wrapper $distance \
        [llength $distances] $mean [tcl::mathfunc::max {*}$distances] $routed $slack]
}
close $channel
puts [read [set channel [open $report]]]
close $channel
