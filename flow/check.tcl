# Floorplan and scan targets, held against one saved stage and the flow's settings

source flow/settings.tcl
source flow/common.tcl
source flow/check_macros.tcl
source flow/libraries.tcl

set stage $::env(CHECK_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set results {}

proc judge {item passed detail} {
    global results
    lappend results [list $item [expr {$passed ? "pass" : "FAIL"}] $detail]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Settings
judge settings_utilization [expr {$target_utilization == 0.46}] "target $target_utilization"
judge settings_aspect [expr {$core_aspect == 1.5}] "target $core_aspect"
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_ok [expr {[lindex $signal_layers 0] in $layer_names && [lindex $signal_layers 1] in $layer_names}]
foreach layer [concat $pin_layers_vertical $pin_layers_horizontal] {
    if {$layer ni $layer_names} { set layers_ok 0 }
}
judge settings_signal_layers $layers_ok "signals [join $signal_layers -], pins [concat $pin_layers_vertical $pin_layers_horizontal]"

# Outline
set aspect [expr {$core_width / $core_height}]
judge core_aspect [expr {abs($aspect - 1.5) <= 0.01}] [format "%.3f (%.1f x %.1f um)" $aspect $core_width $core_height]
judge die_margin [expr {[$die xMin] < [$core xMin] && [$die yMin] < [$core yMin] && [$die xMax] > [$core xMax] && [$die yMax] > [$core yMax]}] \
    [format "die %.1f x %.1f um" [microns [$die dx]] [microns [$die dy]]]

# Utilization at the floorplan, before buffers and scan twins
if {$stage eq "1_floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {$area / ($core_width * $core_height)}]
    judge utilization [expr {abs($utilization - 0.46) <= 0.01}] [format "%.1f%%" [expr {100 * $utilization}]]
}

# Macros legal, fixed, oriented and in their corners
set faults [macro_faults]
judge macros_legal [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "8 macros"}]
set misplaced {}
foreach {wrapper stack row orientation} $macro_stacks {
    if {[catch {find_macro $wrapper} inst]} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] == [$core xMin] + [dbu $stack_side_gap]}]
    set east [expr {[$box xMax] == [$core xMax] - [dbu $stack_side_gap]}]
    set north [expr {$row eq "outer" ? [$box yMax] == [$core yMax] : [$box yMax] < [$core yMax] && [$box yMin] > [$core yCenter]}]
    set south [expr {$row eq "outer" ? [$box yMin] == [$core yMin] : [$box yMin] > [$core yMin] && [$box yMax] < [$core yCenter]}]
    switch $stack {
        north_west { set ok [expr {$west && $north}] }
        north_east { set ok [expr {$east && $north}] }
        south_west { set ok [expr {$west && $south}] }
        south_east { set ok [expr {$east && $south}] }
    }
    if {!$ok} { lappend misplaced "$wrapper not in the $row row of the $stack stack" }
}
judge macro_stacks [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced "; "] : "four stacks"}]

# Read channels between the outer and inner macro of each stack, with rows in them
set channels {}
set stack_boxes {}
set channel_faults {}
foreach {wrapper stack row orientation} $macro_stacks {
    if {![catch {find_macro $wrapper} inst]} { dict set stack_boxes $stack $row [$inst getBBox] }
}
foreach stack [dict keys $stack_boxes] {
    set outer [dict get $stack_boxes $stack outer]
    set inner [dict get $stack_boxes $stack inner]
    if {[string match north_* $stack]} {
        set low [$inner yMax]
        set high [$outer yMin]
    } else {
        set low [$outer yMax]
        set high [$inner yMin]
    }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] < [$outer xMax] && [$box xMax] > [$outer xMin]} { incr rows }
    }
    lappend channels [format "%s %.1f um" $stack [microns [expr {$high - $low}]]]
    if {[microns [expr {$high - $low}]] < $read_channel - 0.01 || !$rows} {
        lappend channel_faults "$stack channel [format %.1f [microns [expr {$high - $low}]]] um with $rows row pieces"
    }
}
judge read_channels [expr {[llength $channels] == 4 && ![llength $channel_faults]}] \
    [expr {[llength $channel_faults] ? [join $channel_faults "; "] : [join $channels ", "]}]

# No standard cell inside a macro's halo, which macro_pin_halo narrows along the pin edge over the macro's width
set halo [dbu $macro_halo]
set pin_halo [dbu [expr {$macro_pin_halo > 0 ? $macro_pin_halo : $macro_halo}]]
set intruders 0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins_below 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pins_below [expr {[lindex [$iterm getAvgXY] 2] < [[$inst getBBox] yCenter]}]
        break
    }
    lappend macros [list [$inst getBBox] $pins_below]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach entry $macros {
        lassign $entry macro pins_below
        set within_x [expr {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]}]
        set below [expr {$pins_below && $within_x ? $pin_halo : $halo}]
        set above [expr {!$pins_below && $within_x ? $pin_halo : $halo}]
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $above && [$macro yMin] - $below < [$box yMax]} {
            incr intruders
            break
        }
    }
}
judge keep_outs [expr {$intruders == 0}] [expr {$macro_pin_halo > 0 ?
    "$intruders cells inside a halo of $macro_halo um, $macro_pin_halo um along the pin edges" :
    "$intruders cells inside a halo of $macro_halo um"}]

# Pins on their edges and layers
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {side patterns} $port_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge $side }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layer_names} { lappend wrong_layer "$name on $layer" }
            set actual [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                              [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            if {$actual ne $edge} { lappend wrong_side "$name on $actual, not [expr {$edge eq {} ? {any listed edge} : $edge}]" }
        }
    }
}
judge pin_sides [expr {![llength $wrong_side]}] [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] "; "] : "every port on its edge"}]
judge pin_layers [expr {![llength $wrong_layer]}] [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] "; "] : "Metal1 to Metal5"}]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set offset [expr {abs($clock_x - [$die xCenter]) / double([$die dx])}]
judge clock_pin [expr {$offset <= 0.02}] [format "%.1f%% of the width from the middle of the south edge" [expr {100 * $offset}]]

# Supply pins on the TopMetal1 straps, once the grid is built
if {$stage ne "1_floorplan"} {
    set supply_layers {}
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            lappend supply_layers "$net missing"
            continue
        }
        foreach bterm [$supply getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    judge supply_pins [expr {$supply_layers eq $top_strap_layer}] "on [join $supply_layers {, }]"
}

# Signal wires, where routed, on Metal1 to Metal5
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layer_names} { incr high_wires }
    }
}
judge signal_wires [expr {$high_wires == 0}] "$high_wires shapes above Metal5"

# Scan data pins and ports that a net reaches, through buffers that repair put in
proc scan_reach {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    list $loads $ports
}

# Scan chains, traced from scan_in to scan_out through the scan data pins
if {$stage ne "1_floorplan"} {
    set chained {}
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || $out eq "NULL"} {
            lappend chain_faults "chain $chain has no ports"
            continue
        }
        set net [$port getNet]
        set length 0
        set last ""
        while {$net ne "NULL"} {
            lassign [scan_reach $net] next ports
            if {"scan_out\[$chain\]" in $ports && ![llength $next]} break
            if {[llength $next] != 1} {
                lappend chain_faults "chain $chain breaks after $length flops ([llength $next] scan loads on [$net getName])"
                break
            }
            set last [lindex $next 0]
            if {[dict exists $chained [$last getName]]} {
                lappend chain_faults "chain $chain meets [$last getName] twice"
                break
            }
            dict set chained [$last getName] $chain
            incr length
            set net [[$last findITerm Q] getNet]
        }
        if {$last ne "" && [string match $scan_skip [$last getName]]} {
            lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    # Spare flops stay outside the chains until an ECO takes one
    set unchained 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} continue
        if {[string match sg13g2_sdf* $master] && ![dict exists $chained [$inst getName]]} { incr unchained }
        if {[dict exists $scan_twins $master] && ![string match $scan_skip [$inst getName]]} { incr unchained }
    }
    judge scan_chains [expr {[llength $lengths] == 8 && ![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "[llength $lengths] chains"}]
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    judge scan_balance [expr {$spread == 0 || $spread == 1}] "lengths [join $lengths {, }]"
    judge scan_coverage [expr {$unchained == 0}] "$unchained flops outside the chains"
}

# Clock gates' test enable on scan_en, back through the repair tree's buffers and inverter pairs
proc source_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
if {$stage ne "1_floorplan"} {
    set gates 0
    set wrong_gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        incr gates
        set port [source_port [[$inst findITerm SCE] getNet]]
        if {$port ne "scan_en"} { lappend wrong_gates "[$inst getName] from [expr {$port eq {} ? {logic} : $port}]" }
    }
    judge clock_gate_test_enable [expr {$gates > 0 && ![llength $wrong_gates]}] \
        [expr {[llength $wrong_gates] ? [join [lrange $wrong_gates 0 4] "; "] : "$gates gates on scan_en"}]
}

# LLR generator beside the shift network, by the centers of their registers
proc register_center {module} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$module.*" [$inst getName]] || ![$inst isPlaced]} continue
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
        incr count
    }
    if {!$count} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}
if {$stage ne "1_floorplan"} {
    set llr [register_center $llr_generator]
    set shift [register_center $shift_network]
    if {![llength $llr] || ![llength $shift]} {
        judge llr_beside_shift 0 "no placed registers under $llr_generator or $shift_network"
    } else {
        set distance [microns [expr {hypot([lindex $llr 0] - [lindex $shift 0], [lindex $llr 1] - [lindex $shift 1])}]]
        judge llr_beside_shift [expr {$distance <= $llr_reach * $core_width}] \
            [format "%.0f um apart, at most %.0f" $distance [expr {$llr_reach * $core_width}]]
    }
}

# Lane groups in their own stack's half of the band, by the centres of their registers
# The band's middle line carries the shift network, so a group past it would cross the network with its write bus.
if {$stage ne "1_floorplan"} {
    set outside {}
    set figures {}
    foreach {wrapper first} $lane_groups {
        set box [[find_macro $wrapper] getBBox]
        set north [expr {[$box yMin] > [$core yCenter]}]
        set facing ""
        foreach {other unused} $lane_groups {
            set other_box [[find_macro $other] getBBox]
            if {$other ne $wrapper && [$other_box xMin] == [$box xMin]} { set facing $other_box }
        }
        set centre [lane_group_centre $first]
        if {![llength $centre] || $facing eq ""} {
            lappend outside "no placed registers or no facing macro for lanes $first to [expr {$first + 7}]"
            continue
        }
        lassign $centre x y
        set edge [expr {$north ? [$box yMin] : [$box yMax]}]
        set middle [expr {($north ? [$box yMin] + [$facing yMax] : [$box yMax] + [$facing yMin]) / 2.0}]
        set depth [expr {$north ? $edge - $y : $y - $edge}]
        set bound [expr {abs($middle - $edge)}]
        lappend figures [format "%s %.0f of %.0f um (%.0f to its pins)" $wrapper [microns $depth] [microns $bound] \
            [microns [pin_edge_distance [find_macro $wrapper] $x $y]]]
        if {$depth < 0 || $depth > $bound} {
            lappend outside [format "lanes %d to %d %.0f um from the pin edge of %s, the band's middle at %.0f um" \
                $first [expr {$first + 7}] [microns $depth] $wrapper [microns $bound]]
        }
    }
    judge lane_groups [expr {![llength $outside]}] [expr {[llength $outside] ? [join $outside "; "] : [join $figures ", "]}]
}

# Report
set report $build_dir/reports/check_$stage.txt
file mkdir [file dirname $report]
set channel [open $report w]
set failed 0
foreach result $results {
    lassign $result item verdict detail
    puts $channel [format "%-24s %-4s %s" $item $verdict $detail]
    if {$verdict ne "pass"} { incr failed }
}
close $channel
puts [read [set channel [open $report]]]
close $channel
if {$failed} {
    error "$failed of [llength $results] floorplan and scan checks failed on $stage"
}
