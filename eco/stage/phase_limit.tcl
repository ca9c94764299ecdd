# Metal-only ECO of release 1.5: status word bit 13 phase_limit from spare cells of the base's final layout

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set base_dir $::env(ECO_BASE)
read_db $base_dir/final/$design.odb
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
source $eco_dir/taps.tcl
source $eco_dir/upper_nets.tcl
set block [ord::get_db_block]
set reports $eco_dir/reports
file mkdir $reports

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {hypot($ax - $bx, $ay - $by)}
}

proc named_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the base" }
    return $inst
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name in the base" }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A spare is unused while every input sits on its module's tie nets and its outputs drive nothing
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Spare modules by number, with their centres and unused cells by kind
set modules {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> module kind]} continue
    if {[string match tie* $kind]} continue
    dict lappend modules $module $inst
}
if {![dict size $modules]} { error "the base has no spare modules" }

proc module_centre {members} {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / [llength $members]}]
        set y [expr {$y + $cy / [llength $members]}]
    }
    list $x $y
}

proc free_cell {members kind} {
    foreach inst $members {
        if {[regexp "_${kind}_\\d+\$" [$inst getName]] && [unused $inst]} { return $inst }
    }
    return ""
}

# Nearest module with a free cell of every kind asked, none of the modules already taken
proc nearest_module {point kinds taken} {
    global modules
    set best ""
    set nearest inf
    dict for {module members} $modules {
        if {$module in $taken} continue
        set cells {}
        foreach kind $kinds {
            set cell [free_cell $members $kind]
            if {$cell eq ""} break
            dict set cells $kind $cell
        }
        if {[dict size $cells] != [llength $kinds]} continue
        set gap [distance $point [module_centre $members]]
        if {$gap < $nearest} {
            set nearest $gap
            set best [list $module $cells $gap]
        }
    }
    if {$best eq ""} { error "no spare module holds [join $kinds {, }]" }
    return $best
}

# Every net that the change loads must keep within the cells' fanout limit (default_max_fanout of the library)
set fanout_limit 8
proc loads {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A net that the base routes above Metal3 would change those masks when it is routed again, so it is taken
# only where no other candidate serves
proc cost {net point} {
    global upper_nets
    set gap [distance $point [centre [driver_of $net]]]
    expr {[dict exists $upper_nets [$net getName]] ? $gap + 1e12 : $gap}
}

# Of the candidate nets with a load to spare, the one whose driver lies nearest the point
proc nearest_net {names point} {
    global fanout_limit
    set best ""
    set nearest inf
    foreach name $names {
        set net [named_net $name]
        set driver [driver_of $net]
        if {$driver eq "" || [loads $net] >= $fanout_limit} continue
        set gap [cost $net $point]
        if {$gap < $nearest} {
            set nearest $gap
            set best $net
        }
    }
    if {$best eq ""} { error "none of $names has a driver with a load to spare" }
    return $best
}

# Joins a pin to a net, and notes both the pin's old net and its new one for routing
set touched {}
# The base keeps its reset distribution and some ties as dont_touch nets. A pin joins such a net with the flag
# lifted for the edit and set again, so the net stays kept for any later repair.
proc join_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set touched [$net getName] 1
}

# Edits within one session of the global router, which routes what they touched at its end
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Where the change sits
set correction {}
foreach inst [$block getInsts] {
    if {[string match {u_timing.correction\\\[*} [$inst getName]]} { lappend correction $inst }
}
if {![llength $correction]} { error "no correction register in the base" }
set filter_point [module_centre $correction]
set status_register [named_inst $taps(status_register)]
set status_point [centre $status_register]

lassign [nearest_module $filter_point {flop mux2 or2 buf} {}] filter_module filter_cells filter_gap
lassign [nearest_module $status_point {and2 or2} [list $filter_module]] status_module status_cells status_gap
set used [concat [dict values $filter_cells] [dict values $status_cells]]
foreach inst $used {
    $inst setDoNotTouch 0
}
set flag [dict get $filter_cells flop]
set flag_point [centre $flag]

# Clamp flag in the spare module nearest the correction registers, loaded while filter_output is high
set hold [dict get $filter_cells mux2]
set either [dict get $filter_cells or2]
set flag_net [odb::dbNet_create $block eco_phase_limit]
set flag_next [odb::dbNet_create $block eco_phase_limit_next]
set clamp [odb::dbNet_create $block eco_phase_limit_clamp]
join_pin $flag Q $flag_net
join_pin $flag D $flag_next
join_pin $hold X $flag_next
join_pin $hold A0 $flag_net
join_pin $hold A1 $clamp
set tapped(filter_output) [nearest_net $taps(filter_output) $flag_point]
join_pin $hold S $tapped(filter_output)
join_pin $either X $clamp
set tapped(clamp_high) [nearest_net $taps(clamp_high) $flag_point]
set tapped(clamp_low) [nearest_net $taps(clamp_low) $flag_point]
join_pin $either A $tapped(clamp_high)
join_pin $either B $tapped(clamp_low)

# Clock, reset and scan enable from the nets of the filter's registers, which share the RTL's clock gate, each
# the nearest with a load to spare
proc net_with_room {insts pin point} {
    global fanout_limit
    set best ""
    set nearest inf
    foreach inst $insts {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        if {[loads $net] >= $fanout_limit} continue
        set gap [cost $net $point]
        if {$gap < $nearest} {
            set nearest $gap
            set best $net
        }
    }
    if {$best eq ""} { error "no $pin net of the filter's registers has a load to spare" }
    return $best
}
set filter_registers {}
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    lappend registers $inst
    if {[string match u_timing.* [$inst getName]]} { lappend filter_registers $inst }
}
set clock_net [net_with_room $filter_registers CLK $flag_point]
set reset_net [net_with_room $filter_registers RESET_B $flag_point]
set enable_net [net_with_room $registers SCE $flag_point]
join_pin $flag CLK $clock_net
join_pin $flag RESET_B $reset_net
join_pin $flag SCE $enable_net

# Scan: the flag goes into a chain just ahead of the nearest register of the filter whose scan input comes
# straight from another register, so the chain stays a chain of registers and its order stays readable
set successor ""
set nearest inf
foreach inst [$block getInsts] {
    if {![string match {u_timing.*} [$inst getName]]} continue
    if {[$inst findITerm SCD] eq "NULL"} continue
    set link [pin_net $inst SCD]
    set previous [driver_of $link]
    if {$previous eq "" || ![[$previous getMaster] isSequential]} continue
    set gap [cost $link $flag_point]
    if {$gap < $nearest} {
        set nearest $gap
        set successor $inst
    }
}
if {$successor eq ""} { error "no scan link between two registers of the filter" }
set predecessor [driver_of [pin_net $successor SCD]]
join_pin $flag SCD [pin_net $successor SCD]
join_pin $successor SCD $flag_net

# The flag crosses the band behind the module's strong buffer, at the base's double spacing of heavy runs
set repeater [dict get $filter_cells buf]
set flag_far [odb::dbNet_create $block eco_phase_limit_far]
join_pin $repeater A $flag_net
join_pin $repeater X $flag_far
set spacing [$block findNonDefaultRule reset_spacing]
if {$spacing ne "NULL"} { $flag_far setNonDefaultRule $spacing }

# Status word bit 13 in the module nearest its register: the old next state, or the flag in the status word's cycle
set select [dict get $status_cells and2]
set merge [dict get $status_cells or2]
set selected [odb::dbNet_create $block eco_phase_limit_selected]
set status_next [odb::dbNet_create $block eco_status_bit13_next]
set status_old [pin_net $status_register D]
join_pin $select A $flag_far
set tapped(status_strobe) [nearest_net $taps(status_strobe) [centre $select]]
join_pin $select B $tapped(status_strobe)
join_pin $select X $selected
join_pin $merge A $status_old
join_pin $merge B $selected
join_pin $merge X $status_next
join_pin $status_register D $status_next

# Record of the cells taken
set channel [open $reports/eco_cells.txt w]
puts $channel [format "filter module spare_%s, %.1f um from the correction registers" $filter_module [microns $filter_gap]]
puts $channel [format "status module spare_%s, %.1f um from %s" $status_module [microns $status_gap] [$status_register getName]]
foreach inst $used {
    set anchor [expr {$inst in [dict values $filter_cells] ? $filter_point : $status_point}]
    puts $channel [format "cell %s %s %.1f um" [$inst getName] [[$inst getMaster] getName] [microns [distance [centre $inst] $anchor]]]
}
puts $channel "clock [$clock_net getName] from [[driver_of $clock_net] getName], [loads $clock_net] loads"
puts $channel "reset [$reset_net getName] from [[driver_of $reset_net] getName], [loads $reset_net] loads"
puts $channel "scan enable [$enable_net getName] from [[driver_of $enable_net] getName], [loads $enable_net] loads"
puts $channel "scan [$predecessor getName] -> [$flag getName] -> [$successor getName]"
foreach function {filter_output clamp_high clamp_low status_strobe} {
    puts $channel "tap $function [$tapped($function) getName] from [[driver_of $tapped($function)] getName]"
}
close $channel
puts [string trim [read [set channel [open $reports/eco_cells.txt]]]]
close $channel
set channel [open $reports/spares_used.txt w]
puts $channel [join [lmap inst $used {$inst getName}] "\n"]
close $channel

# Routing of the touched nets on Metal2 and Metal3, which bounds the masks that they change
# Metal fill comes off Metal1 to Metal3 for the routing and goes back with the base's rules, because the router
# does not see fill. Every other net is held, so nothing reaches Metal4 and the fill above keeps the base's
# shapes. Filling Metal4 and Metal5 again moved some 50 of their fill squares far from any change.
set fill_layers {Metal1 Metal2 Metal3}
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $fill_layers} { odb::dbFill_destroy $fill }
}
set touched_names [dict keys $touched]

source $::env(ECO_ROUTE)
route_eco_nets $touched_names Metal2-Metal3 $reports/drc_eco.rpt
require_clean_route $reports/drc_eco.rpt
require_no_antennas $reports/antenna_eco.rpt
puts "eco: [llength $touched_names] nets routed again"

# Fill again on the same layers, with the base's rules
set eco_rules $reports/metal_fill_eco.json
exec python3 eco/stage/fill_rules.py $base_dir/reports/metal_fill.json {*}$fill_layers > $eco_rules
set core [$block getCoreArea]
density_fill -rules $eco_rules -area [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]

# Database, DEF and netlist of the change, for the spacing step
file mkdir $eco_dir/phase_limit
write_db $eco_dir/phase_limit/$design.odb
write_def $eco_dir/phase_limit/$design.def
write_verilog -remove_cells $fill_cells $eco_dir/phase_limit/$design.v

# Timing on extracted wires, both corners, with the new paths
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slacks
set channel [open $reports/timing_eco.txt w]
foreach corner [dict keys $timing_corners] {
    foreach {side label} {max setup min hold} {
        puts $channel [format "%s %s wns_ns %.3f tns_ns %.3f" $corner $label \
            [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
}
close $channel
report_checks -path_delay max -through [get_nets {eco_*}] -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/paths_eco_setup.rpt
report_checks -path_delay min -through [get_nets {eco_*}] -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/paths_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_eco.rpt
