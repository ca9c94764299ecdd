# Noise victims judged as the crosstalk analysis judges them, for the routing stage's last noise pass

# Corners of the judgement: supply, capacitance scale of the hand-off parasitics
set victim_corners {slow {1.08 1.12} fast {1.32 0.88}}

# Noise tables by corner
proc read_noise_table {path} {
    set rows {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match corner* $line]} continue
        lappend rows [split $line "\t"]
    }
    close $channel
    if {![llength $rows]} { error "$path holds no rows" }
    return $rows
}

proc holding_grids {} {
    set grids {}
    foreach row [read_noise_table flow/noise/holding.tsv] {
        lassign $row corner cell pin level excursion resistance
        dict lappend grids $corner/$cell/$pin/$level [list $excursion $resistance]
    }
    dict for {key rows} $grids {
        set highest 0.0
        set running {}
        foreach row [lsort -real -index 0 $rows] {
            lassign $row excursion resistance
            set highest [expr {max($highest, $resistance)}]
            lappend running [list $excursion $highest]
        }
        dict set grids $key $running
    }
    return $grids
}

proc immunity_curves {} {
    set curves {}
    foreach row [read_noise_table flow/noise/immunity.tsv] {
        lassign $row corner cell pin kind glitch width peak
        dict lappend curves $corner/$cell/$pin/$glitch [list $width $peak]
        dict set curves kind/$corner/$cell/$pin $kind
    }
    return $curves
}

# First row at or above the excursion, the last one past the table
proc holding_at {grid excursion} {
    foreach row $grid {
        if {[lindex $row 0] >= $excursion - 1e-9} { return [lindex $row 1] }
    }
    return [lindex $grid end 1]
}

# Curve at the next wider grid width, which lies under the curve between grid points
proc curve_at {rows width} {
    foreach row [lsort -real -index 0 $rows] {
        if {[lindex $row 0] >= $width - 1e-9} { return [lindex $row 1] }
    }
    return [lindex [lsort -real -index 0 $rows] end 1]
}

# Coupling of every net to its neighbours, in fF at nominal, from the extraction in the database
proc net_couplings {net} {
    set couplings {}
    foreach node [$net getCapNodes] {
        foreach segment [$node getCCSegs] {
            set other [$segment getSourceNet]
            if {[$other getId] == [$net getId]} { set other [$segment getTargetNet] }
            if {[$other getId] == [$net getId]} continue
            set name [$other getName]
            set before [expr {[dict exists $couplings $name] ? [dict get $couplings $name] : 0.0}]
            dict set couplings $name [expr {$before + [$segment getCapacitance 0]}]
        }
    }
    return $couplings
}

# Full swing time of an aggressor's sharpest edge, in ns, from the 20 to 80% slew
proc aggressor_ramp {name} {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slew [get_property $pin slew_min]
    if {$slew eq "" || $slew <= 0} { return "" }
    return [expr {$slew / 0.6}]
}

# Receiver pins of a net, as corner-free cell/pin keys
proc net_receivers {net} {
    set receivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend receivers [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
    return $receivers
}

# Peak of the aggressors switching together into the victim's RC, in kohm and fF
proc glitch_peak {voltage total resistance parts} {
    set tau [expr {$resistance * $total / 1000.0}]
    set peak 0.0
    foreach {coupling ramp} $parts {
        set peak [expr {$peak + $voltage * $coupling / $total * ($tau / $ramp) * (1.0 - exp(-$ramp / $tau))}]
    }
    return $peak
}

# Worst ratio of a victim's glitch to its receivers' curves at both corners and levels. Every aggressor
# switches at once, and the holding resistance climbs the table to the excursion of its own peak as in the
# analysis, with the net's wire resistance added. The ratio is the largest glitch peak over the lowest curve.
proc victim_ratio {net grids curves} {
    global victim_corners
    set couplings [net_couplings $net]
    if {![dict size $couplings]} { return 0.0 }
    set driver [$net getFirstOutput]
    set cell [[[$driver getInst] getMaster] getName]
    set output [[$driver getMTerm] getName]
    set nominal [$net getTotalCapacitance 0 1]
    set pins [expr {1000.0 * [get_property [get_nets [$net getName]] capacitance] - $nominal}]
    set wire [expr {[$net getTotalResistance 0] / 1000.0}]
    set ramps {}
    set longest 0.0
    dict for {name coupling} $couplings {
        set ramp [aggressor_ramp $name]
        if {$ramp eq ""} continue
        lappend ramps $coupling $ramp
        set longest [expr {max($longest, $ramp)}]
    }
    if {![llength $ramps]} { return 0.0 }
    set worst 0.0
    dict for {corner figures} $victim_corners {
        lassign $figures voltage scale
        set total [expr {$nominal * $scale + max($pins, 0.0)}]
        set parts {}
        foreach {coupling ramp} $ramps { lappend parts [expr {$coupling * $scale}] $ramp }
        foreach {level glitch} {low rise high fall} {
            if {![dict exists $grids $corner/$cell/$output/$level]} continue
            set grid [dict get $grids $corner/$cell/$output/$level]
            set excursion 0.0
            for {set step 0} {$step < 20} {incr step} {
                set table [holding_at $grid $excursion]
                set resistance [expr {$table + $wire}]
                set peak [glitch_peak $voltage $total $resistance $parts]
                if {[holding_at $grid $peak] == $table} break
                set excursion $peak
            }
            set width [expr {$resistance * $total / 1000.0 * log(2) + $longest}]
            set curve Inf
            foreach receiver [net_receivers $net] {
                set key $corner/$receiver/$glitch
                if {![dict exists $curves $key]} continue
                if {[dict get $curves kind/$corner/$receiver] eq "passive"} continue
                set curve [expr {min($curve, [curve_at [dict get $curves $key] $width])}]
            }
            if {[string match RM_IHPSG13_* [join [net_receivers $net]]]} {
                set curve [expr {min($curve, 0.2 * $voltage)}]
            }
            set worst [expr {max($worst, $peak / $curve)}]
        }
    }
    return $worst
}

# Size up or buffer the victims
# Every buffer, inverter and register output whose glitch reaches noise_victim_share of its lowest curve is
# made stronger: a buffer or inverter takes the next size up, a register gets a strong buffer beside its
# output, which leaves it a short stub. Cells within the hold guard are left, and so is a register whose
# output has less setup slack than the buffer's delay. Size-16 drivers and tie cells are left to the
# spacing rounds. Prints the counts.
proc repair_noise_victims {share} {
    global next_size hold_margin noise_hold_guard setup_margin noise_victim_buffer
    set grids [holding_grids]
    set curves [immunity_curves]
    set sized 0
    set buffered 0
    set judged 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} continue
        set repeater [dict exists $next_size $master]
        set register [regexp {^sg13g2_s?df} $master]
        if {!$repeater && !$register} continue
        if {[$net getTotalCouplingCap 0] < 10.0} continue
        incr judged
        set ratio [victim_ratio $net $grids $curves]
        if {$ratio < $share} continue
        set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
        if {$repeater} {
            if {[get_property $pin slack_min] < $hold_margin + $noise_hold_guard} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell [get_cells [$inst getName]] [dict get $next_size $master]
            $inst setDoNotTouch $kept
            incr sized
        } else {
            if {[$net isDoNotTouch] || [get_property $pin slack_max] < $setup_margin + 0.15} continue
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $noise_victim_buffer \
                -buffer_name noise_buffer -net_name noise_buffer -location [list [microns $x] [microns $y]]]
            set_dont_touch $buffer
            incr buffered
        }
        puts [format "noise victim %s (%s): %.3f of its curve" [$net getName] $master $ratio]
    }
    puts "noise victims: $judged nets judged, $sized repeaters sized up, $buffered registers buffered"
}

# Victims of any driver
# Every signal net with 1 fF of coupling or more is judged, since an SRAM input keeps only a fifth of the
# supply and a weak gate's net goes over its curve from about 6 fF. Nets that carry a rule already (the reset
# distribution, nets spaced in an earlier round) are judged only with with_rules. Returns net and ratio.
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

# A net put under a rule, or none, and unrouted. Taking the driver's pin off and on again marks the net for the
# incremental global route, which would keep its old guide otherwise. A kept net or cell has its flag
# lifted for that and set again.
proc respace_net {name rule} {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {$rule eq "NULL"} {
        $net setNonDefaultRule NULL
    } else {
        assign_ndr -ndr $rule -net $name
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $driver disconnect
    $driver connect $net
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
}

# Every routed net but the named ones held for the detailed route, which takes a special net's wire as fixed.
# Left free, the router rips up and moves hundreds of neighbours, and the clock nets lose their two-cut vias.
proc hold_routed_nets {names} {
    set free [dict create]
    foreach name $names { dict set free $name 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} continue
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_held_nets {held} {
    foreach net $held { $net clearSpecial }
}
