# Edge-memory nets across the corridor (the macros, their read registers and the corridor registers)
# Counted at global placement, before repair splits long nets with buffers.

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set stage 4_global_place
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Corridor between the west and east stacks
set corridor_left 0
set corridor_right [microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $corridor_right / 2} {
        set corridor_left [expr {max($corridor_left, [microns [$box xMax]])}]
    } else {
        set corridor_right [expr {min($corridor_right, [microns [$box xMin]])}]
    }
}

# A net crosses the corridor when its pins lie on both sides of it
proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [microns $x]
}

set crossing 0
set edge_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set to_edge 0
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match u_edge_mem.* [$inst getName]]} {
            set to_edge 1
        }
        set x [pin_x $iterm]
        if {$x < $corridor_left} { set west 1 }
        if {$x > $corridor_right} { set east 1 }
    }
    if {!$to_edge} { continue }
    incr edge_nets
    if {$west && $east} { incr crossing }
}

set report $build_dir/reports/corridor_$stage.txt
set channel [open $report w]
puts $channel [format "corridor %.1f to %.1f um" $corridor_left $corridor_right]
puts $channel "edge-memory nets $edge_nets"
puts $channel "edge-memory nets with pins on both sides of the corridor $crossing"
close $channel
puts [string trim [read [set channel [open $report]]]]
close $channel
