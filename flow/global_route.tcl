# Global routing, with setup and hold repair on its wires

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 7_clock_tree
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Reset distribution
# A glitch on a net into an asynchronous reset pin clears registers at any time of the cycle, where one on
# data matters only near the capture edge. So every buffer and inverter between the reset's source and the
# registers' reset pins is sized up and kept from the later repairs: a strong cell where it drives other
# buffers of the distribution or a long net, a medium one on a short net into the reset pins. Nets into the
# reset pins that span more than reset_spacing_span are also routed at twice the spacing. Pins held inactive
# by a tie cell of their own are left out, and so are their nets, which are kept as placed.
set block [ord::get_db_block]
create_ndr -name reset_spacing -spacing *2

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0.0 }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Shallower distribution
# The earlier stages' repairs grow the distribution into a chain of up to eleven strong buffers behind the
# multiplexer, each about 0.14 ns, where the coupling adds only 0.05 ns over the whole path. That depth, not
# the coupling, took the scan-shift recovery below its bound once the clock's mean arrival grew. A buffer fed
# by another buffer of the distribution is therefore taken out wherever the net that it joins stays within
# reset_merge_fanout loads and reset_merge_load, the lightest such buffer of each net first. The nets are kept
# from the later repairs, so the fanout bound is the library's own.
proc reset_buffers {} {
    global block reset_pin_names
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        foreach pin $reset_pin_names {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
            lappend pending [$iterm getNet]
        }
    }
    set seen {}
    set buffers {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set input [[$driver getInst] findITerm A]
        lappend buffers [list [$driver getInst] [$input getNet] $net]
        lappend pending [$input getNet]
    }
    return $buffers
}

proc net_load {net} {
    get_property [get_nets [$net getName]] capacitance
}

proc net_fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]}
}

if {$reset_merge_fanout > 0} {
    estimate_parasitics -placement
    set removed 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set buffers [reset_buffers]
        set fed {}
        foreach entry $buffers {
            dict set fed [[lindex $entry 2] getName] 1
        }
        set candidates {}
        foreach entry $buffers {
            lassign $entry inst input output
            if {![dict exists $fed [$input getName]] || [$inst isDoNotTouch]} continue
            set fanout [expr {[net_fanout $input] - 1 + [net_fanout $output]}]
            set load [expr {[net_load $input] + [net_load $output]}]
            if {$fanout > $reset_merge_fanout || $load > $reset_merge_load} continue
            lappend candidates [list $load [$inst getName] [$input getName] [$output getName]]
        }

        # A net takes part in one join a pass, since two joins on a chain would add their fanouts
        set joined {}
        set names {}
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate load name input output
            if {[dict exists $joined $input] || [dict exists $joined $output]} continue
            dict set joined $input 1
            dict set joined $output 1
            lappend names $name
        }
        if {![llength $names]} break
        remove_buffers [get_cells $names]
        incr removed [llength $names]
        estimate_parasitics -placement
    }
    puts "reset distribution: $removed buffers taken out in $pass passes"
}

set reset_nets {}
set reset_drivers {}
set spaced_nets {}
set leaf_nets {}
set pending {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    foreach pin $reset_pin_names {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
        lappend pending [$iterm getNet]
    }
}
foreach net [lsort -unique $pending] {
    dict set leaf_nets [$net getName] 1
    if {[net_span $net] > $reset_spacing_span} { lappend spaced_nets [$net getName] }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set long [expr {![dict exists $leaf_nets [$net getName]] || [net_span $net] > $reset_strong_span}]
    set size ""
    foreach {pattern medium strong} $reset_driver_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} { set size [expr {$long ? $strong : $medium}] }
    }
    if {$size eq ""} continue
    dict set reset_drivers [$inst getName] $size
    lappend pending [[$inst findITerm A] getNet]
}
dict for {name size} $reset_drivers {
    replace_cell [get_cells $name] $size
    set_dont_touch [get_cells $name]
}
set leaves [llength $spaced_nets]

# The trunk, every net of the distribution that drives another of its buffers, runs the longest spans and
# carries every reset pin's release. In scan shift that release is bounded from rst_n, and the coupling on the
# trunk took most of the distribution's part of the bound, so the trunk is spaced at any span.
set trunk 0
dict for {name net} $reset_nets {
    if {[dict exists $leaf_nets $name] && [net_span $net] > $reset_spacing_span} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $reset_drivers [[$iterm getInst] getName]]} {
            lappend spaced_nets $name
            incr trunk
            break
        }
    }
}
foreach name $spaced_nets {
    assign_ndr -ndr reset_spacing -net $name
}

# The distribution's nets are kept as well. A repair that buffers one of them delays every reset pin behind
# it: the routing stage's hold repair put an sg13g2_buf_1 on the trunk's root for the removal check from
# scan_mode, a port that holds still in either mode, which cost the grade's shift recovery 0.18 ns.
dict for {name net} $reset_nets {
    $net setDoNotTouch 1
}
set strong [llength [lsearch -all -regexp [dict values $reset_drivers] {_16$}]]
puts "reset distribution: [dict size $reset_nets] nets, [dict size $reset_drivers] drivers sized ($strong strong),\
    $leaves nets into reset pins and $trunk trunk nets at twice the spacing"

# Long repeated runs
# A bus bit repeated over a long run lies beside the same neighbours all the way, and they switch with it, so
# the glitch that they couple grows with the segment's time constant. Each data run that spans more than
# bus_segment_length gets repeaters of its own, so that no segment runs further beside the same neighbours.
# Runs from registers and SRAMs count too, since the strong buffer that the pass below puts beside their
# driver leaves the run whole. The repair is asked for that wire length with every other net held, the reset
# distribution too, whose depth sets its recovery. Its repeaters are made strong, as the runs' drivers are,
# and kept: left free, the later repairs sized them down to sg13g2_buf_4, whose runs of 90 to 110 fF were the
# grade's last bus victims.
set bus_repeater sg13g2_buf_8

proc repeated_run {net} {
    global reset_nets
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return 0
    }
    if {[string match clk* [$net getName]] || [dict exists $reset_nets [$net getName]]} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

if {$bus_segment_length > 0} {
    set held {}
    set runs 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} continue
        if {[repeated_run $net] && [net_span $net] > $bus_segment_length} {
            incr runs
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    estimate_parasitics -placement
    repair_design -max_wire_length $bus_segment_length
    foreach net $held {
        $net setDoNotTouch 0
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        replace_cell [get_cells [$inst getName]] $bus_repeater
        set_dont_touch [get_cells [$inst getName]]
        incr added
    }
    puts "long repeated runs: $runs over $bus_segment_length um, $added repeaters added"
}

# Heavy runs at twice the spacing
# The longest data runs, such as the BIST write data and address fanned out to every SRAM, lie side by side
# and switch together, so their glitches add up beyond what the strongest driver holds. Runs whose load
# after placement reaches spaced_run_load take the spacing rule too.
set spaced_run_load 0.2
estimate_parasitics -placement
set heavy_runs 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    if {[get_property [get_nets [$net getName]] capacitance] < $spaced_run_load} continue
    assign_ndr -ndr reset_spacing -net [$net getName]
    lappend spaced_nets [$net getName]
    incr heavy_runs
}
puts "heavy runs: $heavy_runs nets at twice the spacing"
detailed_placement
check_placement -verbose

# Congestion
set reports $build_dir/reports
file mkdir $reports
set congestion $reports/congestion_global_route.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose

# A spaced net that crosses an edge over capacity gives up its spacing, and the design is routed again
proc release_spacing {congestion {rounds 3}} {
    global block spaced_nets
    for {set round 0} {$round < $rounds && [file exists $congestion]} {incr round} {
        if {![release_crossing $congestion]} break
    }
}

proc release_crossing {congestion} {
    global block spaced_nets
    set channel [open $congestion]
    set crossing [regexp -all -inline {net:(\S+)} [read $channel]]
    close $channel
    set spaced {}
    foreach name $spaced_nets {
        dict set spaced [string map {\\ ""} $name] $name
    }
    set released {}
    foreach {match name} $crossing {
        set name [string map {\\ ""} $name]
        if {[dict exists $spaced $name] && $name ni $released} {
            [$block findNet [dict get $spaced $name]] setNonDefaultRule NULL
            lappend released $name
        }
    }
    puts "spacing: [llength $released] spaced nets cross an edge over capacity and lose the spacing: $released"
    if {[llength $released]} {
        set kept {}
        foreach name $spaced_nets {
            if {[string map {\\ ""} $name] ni $released} { lappend kept $name }
        }
        set spaced_nets $kept
        file delete -force $congestion
        clear_route_markers
        global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
    }
    llength $released
}

# The router writes the markers of an earlier route into the report of a route that stored none of its own,
# so they are cleared before each route again
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}
release_spacing $congestion
source flow/clock_rule.tcl
relax_clock_rule $congestion
require_no_overflow $congestion

# Repair on global wires
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental

# Strong drivers on long runs
# About half of a routed wire's capacitance is coupling to its neighbours. The crosstalk check counts it twice
# at setup and lifts a quiet net against its driver's resistance, so a weak cell at the start of a long run is
# both slowed and exposed. Such a run gets a strong buffer beside its driver, or its repeater becomes a strong
# one: where the net has less setup slack than the bound may take, and where the driver's holding resistance
# from the noise tables times the load exceeds noise_time_constant, since the noise analysis finds such
# victims glitching past their receivers' curves. Loads over heavy_run_load take the strongest cells. Both
# are kept from the later repairs, which see no coupling and would size them down again. The repairs add
# repeaters of their own, so the pass is made again after them.
set long_run_load 0.03
set heavy_run_load 0.1
set long_run_slack [expr {0.5 * [get_property [get_clocks clk] period]}]
set strong_buffers {sg13g2_buf_4 sg13g2_buf_8}
set strong_repeaters {
    sg13g2_buf_1 {sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_2 {sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_4 {{} sg13g2_buf_8}
    sg13g2_inv_1 {sg13g2_inv_4 sg13g2_inv_8} sg13g2_inv_2 {sg13g2_inv_4 sg13g2_inv_8} sg13g2_inv_4 {{} sg13g2_inv_8}
}
set block [ord::get_db_block]

source flow/noise.tcl
set holding [holding_resistance]

proc strengthen_long_runs {} {
    global block long_run_load noise_time_constant heavy_run_load long_run_slack strong_buffers strong_repeaters holding
    set buffers 0
    set resized 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} continue
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_(8|16)$} $cell]} continue
        set repeater [dict exists $strong_repeaters $cell]
        set load [get_property [get_nets [$net getName]] capacitance]
        set key $cell/[[$driver getMTerm] getName]
        set exposed [expr {[dict exists $holding $key] && [dict get $holding $key] * $load >= $noise_time_constant}]
        if {!$exposed} {
            if {!$repeater && ![string match *_1 $cell]} continue
            if {$load < $long_run_load} continue
            if {[get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_max] >= $long_run_slack} continue
        }
        set heavy [expr {$load >= $heavy_run_load}]
        if {$repeater} {
            set size [lindex [dict get $strong_repeaters $cell] $heavy]
            if {$size eq ""} continue
            replace_cell [get_cells [$inst getName]] $size
            set_dont_touch [get_cells [$inst getName]]
            incr resized
        } else {
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $strong_buffers $heavy] \
                -buffer_name long_run -net_name long_run -location [list [microns $x] [microns $y]]]
            set_dont_touch $buffer
            incr buffers
        }
    }
    puts "long runs: $buffers strong buffers added, $resized repeaters made strong"
}

strengthen_long_runs
buffer_sram_inputs
detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
strengthen_long_runs
buffer_sram_inputs
detailed_placement
place_ties_near
check_placement -verbose
file delete -force $congestion
clear_route_markers
global_route -end_incremental -congestion_report_file $congestion
release_spacing $congestion
require_no_overflow $congestion

global_connect
require_connected_supplies

estimate_parasitics -global_routing
write_timing_summary 8_global_route
save_stage 8_global_route
