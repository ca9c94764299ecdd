# Antenna repair on the global routes, detailed routing and its checks

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/noise.tcl
source flow/noise_victims.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 8_global_route
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports

# Guides
if {![grt::have_routes]} {
    set congestion $reports/congestion_route.rpt
    file delete -force $congestion
    global_route -congestion_report_file $congestion -congestion_iterations 100
    require_no_overflow $congestion "routing stage guides"
}

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
place_ties_near
check_placement -verbose
global_connect

# Detailed routing within Metal1 to Metal5
set route_layers [list -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1]]
detailed_route {*}$route_layers -output_drc $reports/drc_route.rpt -verbose 1

# The repairs below may not use the weakest buffer. Its coupling delay under the bound is the largest, and
# the hold repairs' sg13g2_buf_1 cells on SRAM read data left the 140 MHz grade short of the bound.
set_dont_use sg13g2_buf_1
source flow/crosstalk_repair.tcl

# Setup and hold on extracted wires
# Hold at the fast corner loses most of its margin between global and extracted wires, so it is
# repaired once more here, to the same margin.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -route_args $route_layers
unset_dont_use sg13g2_buf_1

# Noise after the last hold repair
# Its hold buffers come after every noise pass so far, so the pass runs once more on freshly extracted
# wires, and the nets that it changed are routed again. It reads the holding table at the excursion where
# the analysis found the victims that this sizing had left, 0.55 to 0.66 V at the slow corner, such as
# 0.57 V on u_shift.fine[27] behind an sg13g2_buf_4 (release 1.3).
set noise_repair_excursion 0.65
set block [ord::get_db_block]
extract_parasitics {*}$extraction
set before [net_signatures]
global_route -start_incremental
repair_noise_after_hold [holding_resistance $noise_repair_excursion]
if {$noise_victim_share > 0} { repair_noise_victims $noise_victim_share }
detailed_placement
place_ties_near
check_placement -verbose
puts "noise after hold repair: [unroute_changed_nets $before] nets to route again"
end_incremental_route "noise after hold repair" $reports/congestion_route_noise.rpt
detailed_route {*}$route_layers -output_drc $reports/drc_route_noise.rpt -verbose 1

# Noise victims on the rerouted layout
# Routing the changed nets again moves their neighbours, which left a register output and a size-8 run
# over their curves in the 140 MHz grade, so the victims are judged once more on the new routes.
if {$noise_victim_share > 0} {
    extract_parasitics -for_timing {*}$extraction
    extract_parasitics {*}$extraction
    set before [net_signatures]
    global_route -start_incremental
    repair_noise_victims $noise_victim_share
    detailed_placement
    place_ties_near
    check_placement -verbose
    puts "noise victims: [unroute_changed_nets $before] nets to route again"
    end_incremental_route "noise victims" $reports/congestion_route_victims.rpt
    detailed_route {*}$route_layers -output_drc $reports/drc_route_victims.rpt -verbose 1
}

# Noise victims spaced
# A net at noise_victim_share of its curve or more that the sizing left, whatever drives it, tie nets into
# SRAM pins too, is routed again under noise_spacing with every other routed net held. Each judgement runs with
# the metal fill drawn, which adds to the extracted coupling, and the fill comes off again for the routing,
# since the router does not see it. Routing a victim again moves its neighbours, so the judgement is made
# again after each round. A spaced net still over its share takes three times the spacing in the next round.
# Where the round leaves an edge over capacity, its victim there with the lowest ratio gives up the rule and is
# routed once more. Such a net is chosen once more in a later round, since the edges fill differently by then,
# and not again after a second release.
create_ndr -name noise_spacing {*}$noise_spacing_rule
create_ndr -name noise_spacing_wide -spacing {Metal2:Metal5 *3}
proc judge_with_fill {share with_rules} {
    global reports extraction block
    draw_metal_fill $reports/metal_fill_noise.json
    extract_parasitics -for_timing {*}$extraction
    extract_parasitics {*}$extraction
    set victims [judge_victims $share $with_rules]
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    return $victims
}
set spacing_report [open $reports/noise_spacing.txt w]
set spaced {}
set released {}
for {set round 1} {$round <= $noise_spacing_rounds} {incr round} {
    set judged [judge_with_fill $noise_victim_share 1]
    set victims {}
    dict for {name ratio} $judged {
        set rule [[$block findNet $name] getNonDefaultRule]
        if {$rule eq "NULL"} {
            if {[llength [lsearch -exact -all $released $name]] < 2} { dict set victims $name noise_spacing }
        } elseif {[$rule getName] eq "noise_spacing"} {
            dict set victims $name noise_spacing_wide
        }
    }
    if {![dict size $victims]} break
    set rules $victims
    set victims [dict map {name rule} $victims { dict get $judged $name }]
    global_route -start_incremental
    dict for {name ratio} $victims {
        respace_net $name [dict get $rules $name]
        set master [[[[$block findNet $name] getFirstOutput] getInst] getMaster]
        puts $spacing_report [format "round %d %s %s %.3f" $round $name [$master getName] $ratio]
        lappend spaced $name
    }
    puts "noise spacing: round $round, [dict size $victims] nets routed again under noise_spacing"
    set congestion $reports/congestion_noise_spacing_$round.rpt
    set session "noise spacing round $round"
    set overflow [close_incremental_route $session $congestion]
    while {$overflow} {
        # On each edge still over capacity the spaced victim of this round with the lowest ratio gives up the
        # rule, so that the worst ones keep it
        set channel [open $congestion]
        set text [read $channel]
        close $channel
        set keys {}
        dict for {name ratio} $victims { dict set keys [string map {\\ ""} $name] $name }
        set releasing {}
        foreach edge [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            set lowest ""
            foreach {match name} [regexp -all -inline {net:(\S+)} $edge] {
                set name [string map {\\ ""} $name]
                if {![dict exists $keys $name]} continue
                set name [dict get $keys $name]
                if {$name in $releasing || [llength [lsearch -exact -all $released $name]] >= 2} continue
                if {$lowest eq "" || [dict get $victims $name] < [dict get $victims $lowest]} { set lowest $name }
            }
            if {$lowest ne ""} { lappend releasing $lowest }
        }
        if {![llength $releasing]} {
            error "$session: global routing left $overflow gcell edges over capacity, see $congestion"
        }
        global_route -start_incremental
        foreach name $releasing {
            respace_net $name NULL
            lappend released $name
            puts $spacing_report "round $round released $name"
        }
        set session "noise spacing round $round, [llength $released] nets released"
        puts "noise spacing: round $round, [llength $releasing] nets across edges over capacity give up the rule"
        set overflow [close_incremental_route $session $congestion]
    }
    set held [hold_routed_nets [dict keys $victims]]
    detailed_route {*}$route_layers -output_drc $reports/drc_noise_spacing_$round.rpt -verbose 1
    release_held_nets $held
}
if {$noise_spacing_rounds > 0} {
    set left [judge_with_fill $noise_victim_share 1]
    dict for {name ratio} $left { puts $spacing_report [format "left %s %.3f" $name $ratio] }
    puts "noise spacing: [llength $spaced] nets spaced, [dict size $left] at $noise_victim_share of their curve or more"
}
close $spacing_report

source flow/clock_rule.tcl
if {$clock_two_cut_vias} { swap_clock_vias $reports/drc_clock_vias.rpt }

# Leaf drivers balanced
# The spread of the registers' clock comes with routing and moves again with the two-cut vias and the metal
# fill, which brought the grade's registers 40 to 50 ps later and changed its earliest and latest leaves. So
# the leaf drivers are sized on the routed wires after the swap with the fill drawn, the fill is taken off,
# and their nets are routed again and swapped once more.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 120}]
set balance_skew [expr {[dict exists $clock_balance_skew $grade] ? [dict get $clock_balance_skew $grade] : 0.0}]
if {$balance_skew > 0} {
    source flow/clock_balance.tcl
    source flow/em_corners.tcl
    draw_metal_fill $reports/metal_fill_balance.json
    extract_parasitics -for_timing {*}$extraction
    set before [net_signatures]
    global_route -start_incremental
    set sized {}
    if {$balance_skew > 0} { set sized [dict merge $sized [balance_leaf_drivers slow $balance_skew 60]] }
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    detailed_placement
    place_ties_near
    check_placement -verbose

    # A new master in the same place keeps its pins' signature, so its nets are taken off by name
    set unrouted [unroute_changed_nets $before]
    foreach name [dict keys $sized] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "leaf drivers: $unrouted nets to route again"
    end_incremental_route "clock balance" $reports/congestion_route_balance.rpt 1
    detailed_route {*}$route_layers -output_drc $reports/drc_route_balance.rpt -verbose 1
    if {$clock_two_cut_vias} { swap_clock_vias $reports/drc_clock_vias.rpt }
}

# Antennas on the rerouted nets
# The noise pass routes its nets again after the antenna repair, and the two-cut vias add metal to the clock
# nets, which took one gate of a trunk past the ratio (201 against 200). Such a net gets its diode here, is
# routed once more, and has its cuts doubled again.
if {[check_antennas] > 0} {
    set before [net_signatures]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    place_ties_near
    check_placement -verbose
    puts "antennas after the noise pass: [unroute_changed_nets $before] nets to route again"
    end_incremental_route "antennas after the noise pass" $reports/congestion_route_antenna.rpt
    global_connect
    detailed_route {*}$route_layers -output_drc $reports/drc_route_antenna.rpt -verbose 1
    if {$clock_two_cut_vias} { swap_clock_vias $reports/drc_clock_vias.rpt }
}
global_connect
require_connected_supplies
require_clean_route $reports/drc_route.rpt
require_no_antennas $reports/antenna_route.rpt

extract_parasitics -for_timing {*}$extraction
write_timing_summary 9_route
save_stage 9_route
