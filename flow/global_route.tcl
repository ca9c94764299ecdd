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
foreach name $spaced_nets {
    assign_ndr -ndr reset_spacing -net $name
}
set strong [llength [lsearch -all -regexp [dict values $reset_drivers] {_16$}]]
puts "reset distribution: [dict size $reset_nets] nets, [dict size $reset_drivers] drivers sized ($strong strong),\
    [llength $spaced_nets] nets into reset pins at twice the spacing"
detailed_placement
check_placement -verbose

# Congestion
set reports $build_dir/reports
file mkdir $reports
set congestion $reports/congestion_global_route.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose

# A spaced reset net that crosses an edge over capacity gives up its spacing, and the design is routed again
if {[file exists $congestion]} {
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
    puts "reset distribution: [llength $released] spaced nets cross an edge over capacity and lose the spacing: $released"
    if {[llength $released]} {
        file delete -force $congestion
        global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
    }
}
require_no_overflow $congestion

# Repair on global wires
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental

# Strong drivers on long runs
# About half of a routed wire's capacitance is coupling to its neighbours. The crosstalk check counts it twice
# at setup and lifts a quiet net against its driver's resistance, so a weak cell at the start of a long run is
# both slowed and exposed. Such a run gets a strong buffer beside its driver, or a repeater becomes a strong
# one, where the net has less setup slack than the bound may take. Both are kept from the later repairs, which
# see no coupling and would size them down again.
set long_run_load 0.03
set long_run_slack [expr {0.5 * [get_property [get_clocks clk] period]}]
set strong_buffer sg13g2_buf_4
set strong_repeaters {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
set block [ord::get_db_block]
set long_runs {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match *_1 $cell] && ![dict exists $strong_repeaters $cell]} continue
    if {[get_property [get_nets [$net getName]] capacitance] < $long_run_load} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slack_max] < $long_run_slack} { lappend long_runs $net }
}
set buffers 0
set resized 0
foreach net $long_runs {
    set inst [[$net getFirstOutput] getInst]
    set cell [[$inst getMaster] getName]
    if {[dict exists $strong_repeaters $cell]} {
        replace_cell [get_cells [$inst getName]] [dict get $strong_repeaters $cell]
        set_dont_touch [get_cells [$inst getName]]
        incr resized
    } else {
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $strong_buffer \
            -buffer_name long_run -location [list [microns $x] [microns $y]]]
        set_dont_touch $buffer
        incr buffers
    }
}
puts "long runs: $buffers strong buffers added, $resized repeaters made strong"
detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
place_ties_near
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
require_no_overflow $congestion

global_connect
require_connected_supplies

estimate_parasitics -global_routing
write_timing_summary 8_global_route
save_stage 8_global_route
