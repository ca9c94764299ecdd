# Leaf drivers balanced on the routed tree

# Register clock arrivals at a corner, midway between early and late, gathered by leaf net. The macros are
# judged apart and the spare flops' clocks are tied, as in the clock report.
proc leaf_arrival {corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

proc leaf_arrivals {corner} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set time [leaf_arrival $corner $pin]
        if {$time eq ""} continue
        set net [[$block findITerm [get_full_name $pin]] getNet]
        dict lappend leaves [$net getName] [list [get_full_name $pin] $time]
    }
    return $leaves
}

proc leaf_times {leaves name} {
    lmap entry [dict get $leaves $name] {lindex $entry 1}
}

# Earliest and latest arrival with the leaves that hold them
proc leaf_spread {leaves} {
    set low 1e9
    set high -1e9
    dict for {name entries} $leaves {
        foreach entry $entries {
            set time [lindex $entry 1]
            if {$time < $low} { set low $time; set early $name }
            if {$time > $high} { set high $time; set late $name }
        }
    }
    return [list $low $high $early $late]
}

# The other sizes of a leaf driver's buffer or inverter, nearest first
proc leaf_driver_sizes {inst} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> kind strength]} { return {} }
    set sizes {}
    foreach size {2 4 8 16} {
        set master [[ord::get_db] findMaster ${kind}_$size]
        if {$size != $strength && $master ne "NULL"} {
            lappend sizes [list [expr {abs(log($size) - log($strength))}] $master]
        }
    }
    return [lmap entry [lsort -real -index 0 $sizes] {lindex $entry 1}]
}

# Leaves whose drivers hang on the same net as the given leaf's driver, itself included
proc sibling_leaves {leaves name} {
    set block [ord::get_db_block]
    set driver [[$block findNet $name] getFirstOutput]
    set siblings {}
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $leaves [[$output getNet] getName]]} {
                    lappend siblings [[$output getNet] getName]
                }
            }
        }
    }
    return [lsort -unique [concat $name $siblings]]
}

proc remeasure {leaves names corner} {
    foreach name $names {
        dict set leaves $name [lmap entry [dict get $leaves $name] {
            list [lindex $entry 0] [leaf_arrival $corner [get_pins [lindex $entry 0]]]
        }]
    }
    return $leaves
}

# The latest leaf's driver, or else the earliest leaf's, takes the nearest other size that brings its
# registers into the spread without setting a new extreme there or on its sibling leaves, whose shared net
# the new size loads differently, while the register skew at the corner is over the target. Each size is
# timed on the routed wires, before the changed nets are routed again. A larger cell is not always faster
# here, since a light leaf sees mostly the larger cell's own delay. If the whole spread is wider in the end,
# every size goes back.
proc balance_leaf_drivers {corner target steps} {
    set block [ord::get_db_block]
    set leaves [leaf_arrivals $corner]
    lassign [leaf_spread $leaves] low high
    set before [expr {$high - $low}]
    set sized {}
    set tried {}
    for {set step 0} {$step < $steps} {incr step} {
        lassign [leaf_spread $leaves] low high early late
        if {$high - $low <= $target} break
        set kept 0
        foreach {name direction} [list $late 1 $early -1] {
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set driver [[$block findNet $name] getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[$inst isDoNotTouch]} continue
            set old [$inst getMaster]
            set affected [sibling_leaves $leaves $name]
            foreach master [leaf_driver_sizes $inst] {
                $inst swapMaster $master
                set trial [remeasure $leaves $affected $corner]
                set times [leaf_times $trial $name]
                set gain [expr {$direction > 0 ? $high - [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times] - $low}]
                lassign [leaf_spread [dict filter $trial script {key value} {expr {$key in $affected}}]] new_low new_high
                if {$gain > 0.0005 && $new_low >= $low && $new_high <= $high} {
                    set leaves $trial
                    dict set sized [$inst getName] [list $name [$old getName] [$master getName]]
                    set kept 1
                    break
                }
                $inst swapMaster $old
            }
            if {$kept} break
        }
        if {!$kept} break
    }

    # Every arrival again, since a sized driver's input load reaches further up the tree
    set leaves [leaf_arrivals $corner]
    lassign [leaf_spread $leaves] low high early late
    set after [expr {$high - $low}]
    if {$after > $before} {
        dict for {inst change} $sized {
            [$block findInst $inst] swapMaster [[ord::get_db] findMaster [lindex $change 1]]
        }
        puts [format "leaf drivers: register skew at %s %.3f ns with %d sized, over %.3f, every size taken back" \
            $corner $after [dict size $sized] $before]
        return {}
    }
    puts [format "leaf drivers: %d sized, register skew at %s %.3f to %.3f ns (target %.3f), earliest %s, latest %s" \
        [dict size $sized] $corner $before $after $target $early $late]
    dict for {inst change} $sized {
        puts "  $inst [lindex $change 0] [lindex $change 1] to [lindex $change 2]"
    }
    return $sized
}
