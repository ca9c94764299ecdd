# Every buffer, inverter and delay cell of a final layout with what taking it out would leave its driver,
# for flow/buffer_causes.py

source flow/settings.tcl
source flow/common.tcl

# One corner a session, since a pin's slack is the worst over every corner defined
set corner $::env(CAUSE_CORNER)
set timing_corners [dict filter $timing_corners key $corner]
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set mode $::env(CAUSE_MODE)
set bound $::env(CAUSE_BOUND)
read_db $::env(CAUSE_DB)
read_constraints [dict get {flow constraints/flow.sdc func constraints/func.sdc shift constraints/shift.sdc} $mode]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Parasitics
# The sign-off's capacitance scaling, 1.12 at the slow corner and 0.88 at the fast one, on the kit's rules.
# Plain timing counts each coupling once. The crosstalk bound counts it twice on the late side and not at
# all on the early side.
proc scaled_rules {file scale} {
    global platform_dir
    set nominal [open $platform_dir/rcx_patterns.rules]
    set scaled [open $file w]
    set table ""
    while {[gets $nominal line] >= 0} {
        if {[lindex $line 0] eq "Metal"} {
            set table [lindex $line 2]
        } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe resistance
            set line [list $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $scaled $line
    }
    close $nominal
    close $scaled
}

set scratch [file rootname $::env(CAUSE_OUT)]
scaled_rules $scratch.rules [dict get {slow 1.12 fast 0.88} $corner]
if {$bound} {
    extract_parasitics -ext_model_file $scratch.rules
    write_spef $scratch.spef
    read_spef -max -coupling_reduction_factor 2 $scratch.spef
    read_spef -min -coupling_reduction_factor 0 $scratch.spef
    file delete $scratch.spef
} else {
    extract_parasitics -for_timing -ext_model_file $scratch.rules
}
file delete $scratch.rules
report_corner_slacks

# Trial removal: the cells listed in CAUSE_REMOVE taken out together, then timed again. The joined nets keep
# the parasitics of their driver's side alone, which holds the removal's hold slack low and its setup slack
# high, so only hold is judged on it. With CAUSE_ESTIMATE=1 every net is estimated from the placement before
# and after, for setup.
if {[info exists ::env(CAUSE_REMOVE)] && $::env(CAUSE_REMOVE) ne ""} {
    set estimate [expr {[info exists ::env(CAUSE_ESTIMATE)] && $::env(CAUSE_ESTIMATE)}]
    if {$estimate} {
        estimate_parasitics -placement
        report_corner_slacks
    }
    set channel [open $::env(CAUSE_REMOVE)]
    set names [lmap line [split [read $channel] "\n"] {expr {[llength $line] ? [lindex $line 0] : [continue]}}]
    close $channel
    foreach name $names {
        [$block findInst $name] setDoNotTouch 0
    }
    set before [llength [$block getInsts]]
    remove_buffers [get_cells $names]
    puts "trial removal: [expr {$before - [llength [$block getInsts]]}] of the [llength $names] cells of\
        $::env(CAUSE_REMOVE) taken out"
    if {$estimate} { estimate_parasitics -placement }
    report_corner_slacks
    set ends [sta::endpoint_violation_count max]
    puts "trial removal: $ends endpoints under zero setup slack"
    puts "trial removal: [sta::max_fanout_violation_count] fanout, [sta::max_capacitance_violation_count]\
        capacitance and [sta::max_slew_violation_count] slew violations"
    set ends [sta::endpoint_violation_count min]
    puts "trial removal: $ends endpoints under zero hold slack"
    report_checks -path_delay min -group_path_count 5 -format end
    exit
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_value {name property} {
    set value [get_property [get_pins $name] $property]
    if {$value eq "" || ![string is double -strict $value]} { return nan }
    format %.4f $value
}

proc net_value {net property} {
    format %.5f [get_property [get_nets [$net getName]] $property]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    format %.1f [microns [$wire getLength]]
}

# Pins of both nets but the cell's own, as one net would have them
proc merged_span {input output cell} {
    set xs {}
    set ys {}
    foreach net [list $input $output] {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $cell} continue
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
    }
    if {[llength $xs] < 2} { return 0.0 }
    format %.1f [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Repeaters
set out [open $::env(CAUSE_OUT) w]
puts $out [join {name master input output driver driver_master driver_pin driver_input_slew driver_slack_max
    input_loads output_loads input_cap output_cap merged_span input_wire output_wire input_slew output_slew
    slack_max slack_min input_slack_min driver_kept} "\t"]
set written 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match spare_* [$inst getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set input_net [$input getNet]
    set output_net [$output getNet]
    if {[string match clk* [$input_net getName]] || [string match clk* [$output_net getName]]} continue
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_inst [[$driver getInst] getName]
        set driver_master [[[$driver getInst] getMaster] getName]
        set driver_pin [[$driver getMTerm] getName]
        set driver_slack [pin_value [pin_name $driver] slack_max]
        set driver_slew 0.0
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set slew [pin_value [pin_name $iterm] slew_max]
            if {$slew ne "nan" && $slew > $driver_slew} { set driver_slew $slew }
        }
        set kept [[$driver getInst] isDoNotTouch]
    } elseif {[llength [$input_net getBTerms]]} {
        set driver_inst [[lindex [$input_net getBTerms] 0] getName]
        set driver_master port
        set driver_pin port
        set driver_slack nan
        set driver_slew 0.0
        set kept 0
    } else {
        continue
    }
    puts $out [join [list [$inst getName] $master [$input_net getName] [$output_net getName] \
        $driver_inst $driver_master $driver_pin $driver_slew $driver_slack \
        [loads $input_net] [loads $output_net] [net_value $input_net capacitance] [net_value $output_net capacitance] \
        [merged_span $input_net $output_net $inst] [wire_length $input_net] [wire_length $output_net] \
        [pin_value [pin_name $input] slew_max] [pin_value [pin_name $output] slew_max] \
        [pin_value [pin_name $output] slack_max] [pin_value [pin_name $output] slack_min] \
        [pin_value [pin_name $input] slack_min] $kept] "\t"]
    incr written
}
close $out
puts "buffer causes: $written cells written to $::env(CAUSE_OUT) ($mode at $corner, bound $bound)"
