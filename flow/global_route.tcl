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

# Distribution rebuilt as a tree
# The earlier stages' repairs grow the distribution into chains of up to eleven strong buffers behind the
# multiplexer, each about 0.15 ns, where the coupling adds only 0.05 ns over the whole path. That depth, not
# the coupling, takes the scan-shift recovery from rst_n below its bound. So every buffer below a root that a
# gate drives is taken out, and the pins are regrouped by place into a tree of reset_tree_fanout loads a
# buffer, level by level up to one buffer beside the root's driver: about four levels for 1,700 pins.
proc reset_tree_loads {net buffers} {
    upvar $buffers found
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend found [$inst getName]
            lappend loads {*}[reset_tree_loads [[$inst findITerm X] getNet] found]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc reset_tree_roots {} {
    global block reset_pin_names
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        foreach pin $reset_pin_names {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} { set net ""; break }
                set master [[[$driver getInst] getMaster] getName]
                if {![string match sg13g2_buf_* $master]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$net eq "" || [string match sg13g2_tie* $master]} continue
            dict set roots [$net getName] $net
        }
    }
    return [dict values $roots]
}

# Groups of at most size pins, split in halves across the longer side of their spread
proc place_groups {pins size} {
    set count [expr {int(ceil([llength $pins] / double($size)))}]
    if {$count <= 1} { return [list $pins] }
    set points [lmap iterm $pins { lassign [$iterm getAvgXY] found x y; list $iterm $x $y }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
    set left [expr {$count / 2}]
    set first [expr {[llength $pins] * $left / $count}]
    concat [place_groups [lrange $sorted 0 [expr {$first - 1}]] $size] [place_groups [lrange $sorted $first end] $size]
}

proc pin_centre {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc sta_pins {iterms} {
    get_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

if {$reset_tree_fanout > 0} {
    set rebuilt 0
    set removed 0
    foreach root [reset_tree_roots] {
        set name [$root getName]
        set buffers {}
        set loads [reset_tree_loads $root buffers]
        if {[llength $loads] <= $reset_tree_fanout} continue
        foreach buffer $buffers {
            set inst [$block findInst $buffer]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
            }
        }
        set cells [get_cells $buffers]
        if {[llength $cells] != [llength $buffers]} {
            error "reset distribution: [llength $cells] of the [llength $buffers] buffers under $name found"
        }
        # An empty list would take out every buffer of the design
        if {[llength $cells]} { remove_buffers {*}$cells }
        set root [$block findNet $name]
        set left {}
        reset_tree_loads $root left
        if {[llength $left]} { error "reset distribution: [llength $left] buffers under $name stay, such as [lindex $left 0]" }
        incr removed [llength $buffers]
        set driver [[$root getFirstOutput] getInst]
        set level $loads
        while {[llength $level] > 1} {
            set next {}
            if {[llength $level] > $reset_tree_fanout} {
                set groups [place_groups $level $reset_tree_fanout]
            } else {
                set groups [list $level]
            }
            foreach group $groups {
                # The last buffer stands beside the root's driver, which is a weak gate
                if {[llength $groups] == 1} {
                    lassign [$driver getLocation] x y
                    set location [list [microns $x] [microns $y]]
                } else {
                    set location [pin_centre $group]
                }
                set buffer [insert_buffer -load_pins [sta_pins $group] -buffer_cell sg13g2_buf_8 \
                    -buffer_name reset_tree -net_name reset_tree -location $location]
                lappend next [[$block findInst [get_full_name $buffer]] findITerm A]
                incr rebuilt
            }
            set level $next
        }
        puts "reset distribution: $name, [llength $loads] loads, [llength $buffers] buffers taken out"
    }
    puts "reset distribution: $removed buffers taken out, $rebuilt buffers in the rebuilt trees"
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
require_no_overflow $congestion "global route"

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
require_no_overflow $congestion "global route repair session"

global_connect
require_connected_supplies

estimate_parasitics -global_routing
write_timing_summary 8_global_route
save_stage 8_global_route
