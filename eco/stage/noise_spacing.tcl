# Metal-only step of release 1.6: the runs over their receivers' noise margin routed again, wider apart, and the
# clock trunk drivers' tapers widened

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/noise_victims.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/phase_limit/$design.odb
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set reports $eco_dir/reports
file mkdir $reports

# Victims
# Every signal net outside the clock tree is judged as the routing stage's last noise pass judges it, every
# neighbour switching at once. No cell may change, so each net at noise_victim_share of its curve or more is
# routed again under the spacing rule, whatever drives it. Nets that already carry a rule (reset distribution
# and nets spaced in an earlier round) are left out of the choice, but not out of the last count. Every net with
# 1 fF of coupling or more is judged, since an SRAM input keeps only a fifth of the supply and a weak gate's
# net goes over its curve from about 6 fF.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
proc judge_victims {share with_rules} {
    set grids [holding_grids]
    set curves [immunity_curves]
    set victims {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
        if {!$with_rules && [$net getNonDefaultRule] ne "NULL"} continue
        if {[$net getTotalCouplingCap 0] < 1.0} continue
        set ratio [victim_ratio $net $grids $curves]
        if {$ratio >= $share} { dict set victims [$net getName] $ratio }
    }
    return $victims
}
proc extract_both {} {
    global extraction
    extract_parasitics -for_timing {*}$extraction
    extract_parasitics {*}$extraction
}

create_ndr -name noise_spacing {*}$noise_spacing_rule
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_ROUTE)

# Fill comes off the routing layers for each round and goes back with the base's rules, since the router does
# not see it. The judgement runs with the fill in place, because it adds to the nets' extracted capacitance.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set rules $reports/metal_fill_spacing.json
exec python3 eco/stage/fill_rules.py $::env(ECO_BASE)/reports/metal_fill.json {*}$fill_layers > $rules
proc remove_fill {} {
    global fill_layers block
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] in $fill_layers} { odb::dbFill_destroy $fill }
    }
}
proc refill {} {
    global rules block
    set core [$block getCoreArea]
    density_fill -rules $rules -area [list [microns [$core xMin]] [microns [$core yMin]] \
        [microns [$core xMax]] [microns [$core yMax]]]
}

# Trunk drivers' tapers
# The router narrows a trunk net to the default width for its last 0.2 um pieces at the driver's pin, and
# those pieces carry the highest clock currents of the block. With ECO_CLOCK_TAPERS set they take the trunk's
# width wherever the router's rule check allows it. This comes ahead of the spacing, since a wider piece
# couples more to the nets beside it.
if {$::env(ECO_CLOCK_TAPERS)} {
    remove_fill
    widen_driver_tapers $reports/drc_clock_tapers.rpt
    require_clean_route $reports/drc_spacing_tapers.rpt
    refill
}

# Rounds of spacing
# Routing a victim again moves its neighbours, which can take another net over the share, so the judgement
# runs again after each round, three at most.
set channel [open $reports/noise_spacing.txt w]
set spaced {}
extract_both
set victims [judge_victims $noise_victim_share 0]
for {set round 1} {$round <= 3 && [dict size $victims]} {incr round} {
    remove_fill
    global_route -start_incremental

    # The driver's pin goes off and on again, which marks the net for the incremental global route. A kept
    # net or cell has its flag lifted for that and set again.
    dict for {name ratio} $victims {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        assign_ndr -ndr noise_spacing -net $name
        set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $driver disconnect
        $driver connect $net
        $inst setDoNotTouch [lindex $kept 0]
        $net setDoNotTouch [lindex $kept 1]
        puts $channel [format "round %d before %s %s %.3f" $round $name [[$inst getMaster] getName] $ratio]
        lappend spaced $name
    }

    route_eco_nets [dict keys $victims] [join $signal_layers -] $reports/drc_noise_spacing_$round.rpt
    require_clean_route $reports/drc_noise_spacing_$round.rpt
    require_no_antennas $reports/antenna_noise_spacing_$round.rpt
    puts "eco: round $round, [dict size $victims] nets routed again under noise_spacing"

    refill
    extract_both
    set grids [holding_grids]
    set curves [immunity_curves]
    dict for {name ratio} $victims {
        puts $channel [format "round %d after %s %.3f" $round $name [victim_ratio [$block findNet $name] $grids $curves]]
    }
    set victims [judge_victims $noise_victim_share 0]
}

# Every signal net judged once more, those with a rule too
set left [judge_victims $noise_victim_share 1]
dict for {name ratio} $left {
    puts $channel [format "left %s %.3f" $name $ratio]
}
close $channel
puts "eco: [llength $spaced] nets spaced, [dict size $left] at $noise_victim_share of their curve or more after it"

# Final database, DEF and netlist
file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells $fill_cells $eco_dir/final/$design.v
set channel [open $eco_dir/final/respaced.txt w]
puts $channel [join $spaced "\n"]
close $channel

# Timing on extracted wires, both corners
extract_parasitics -for_timing {*}$extraction
set channel [open $reports/timing_spacing.txt w]
foreach corner [dict keys $timing_corners] {
    foreach {side label} {max setup min hold} {
        puts $channel [format "%s %s wns_ns %.3f tns_ns %.3f" $corner $label \
            [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_spacing.rpt
