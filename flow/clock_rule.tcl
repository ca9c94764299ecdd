# Clock tree rule: trunk and leaf rules, clock driver loads and two-cut vias on the clock nets

# Trunk and leaves
# The trunk is the root and the upper levels of the tree, every clock net with at least clock_trunk_sinks
# register or SRAM clock pins below it. Every other clock net counts as a leaf.
proc clock_sinks_below {net} {
    global clock_sinks_below_memo
    set name [$net getName]
    if {[info exists clock_sinks_below_memo($name)]} { return $clock_sinks_below_memo($name) }
    set clock_sinks_below_memo($name) 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [clock_sinks_below [$output getNet]] }
        }
    }
    set clock_sinks_below_memo($name) $count
    return $count
}

proc clock_net_kind {net} {
    global clock_trunk_sinks
    set sinks [clock_sinks_below $net]
    if {$sinks >= $clock_trunk_sinks} { return trunk }
    if {$sinks} { return leaf }
    return ""
}

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

# Half the perimeter of a net's pins, in um
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0.0 }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A leaf whose pins lie within clock_leaf_span runs beside little else, so it keeps the default rule. A leaf
# into an SRAM clock pin takes clock_sram_rule whatever its span, because the macro's static margin of 20% of
# the supply is far below a cell's immunity curve.
proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# A leaf whose estimated RMS current at its driver's pin passes the leaf bound of clock_pin_rms takes the
# trunk rule with clock_wide_leaves, since the default 0.2 um wire and a single cut hold 0.6 and 0.4 mA.
# Such nets branch to a few leaf drivers over a long span behind a size-8 or size-16 cell.
proc assign_clock_rule {} {
    global clock_trunk_rule clock_leaf_rule clock_sram_rule clock_leaf_span clock_sinks_below_memo clock_wide_leaves
    array unset clock_sinks_below_memo
    create_ndr -name clock_trunk {*}$clock_trunk_rule
    create_ndr -name clock_leaf {*}$clock_leaf_rule
    create_ndr -name clock_sram {*}$clock_sram_rule
    set heavy {}
    if {$clock_wide_leaves} {
        foreach item [clock_driver_currents fast] {
            if {[lindex $item 4] eq "leaf"} { lappend heavy [lindex $item 0] }
        }
    }
    set count {trunk 0 leaf 0 short 0 sram 0 heavy 0}
    foreach net [clock_nets] {
        set kind [clock_net_kind $net]
        if {$kind eq ""} continue
        if {$kind eq "leaf" && [drives_macro $net]} {
            assign_ndr -ndr clock_sram -net [$net getName]
            dict incr count sram
            continue
        }
        if {$kind eq "leaf" && [$net getName] in $heavy} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            dict incr count heavy
            continue
        }
        if {$kind eq "leaf" && [pin_span $net] <= $clock_leaf_span} {
            dict incr count short
            continue
        }
        assign_ndr -ndr clock_$kind -net [$net getName]
        dict incr count $kind
    }
    puts "clock rule: [dict get $count trunk] trunk nets, [dict get $count heavy] leaf nets over the bound as trunk,\
        [dict get $count leaf] leaf nets spaced, [dict get $count sram] into SRAM clock pins, [dict get $count short] leaf nets within $clock_leaf_span um\
        left at the default rule"
}

# Drivers of the SRAM clock pins
# The macro's clock pins take 20% of the supply as a static glitch margin, and a leaf into one behind a
# size-4 buffer picked up 0.219 V against 0.216 V with its spacing doubled. Such a driver takes at least
# clock_sram_driver_size, whose lower output resistance holds the net against its neighbours' edges.
proc size_sram_drivers {size} {
    set db [ord::get_db]
    set sized {}
    foreach net [clock_nets] {
        if {![drives_macro $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] match kind strength]} continue
        if {$strength >= $size} continue
        set master [$db findMaster ${kind}_$size]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        lappend sized [$net getName]
    }
    puts "SRAM clock drivers: [llength $sized] sized to $size: $sized"
}

# Where global routing leaves an edge over capacity, the clock nets that cross it give up their extra
# spacing, a leaf its rule and a trunk net all but its width, and the design is routed again. A trunk net
# still crossing one in the next round gives up its width too. Where no ruled clock net crosses the edge,
# the nearest ones are relaxed, whose wider wires push the data nets onto it: those within
# clock_relax_reach um, or twice as far until some are found. If an edge is still over capacity after
# the rounds, every leaf gives up its spacing.
proc relax_clock_rule {congestion {rounds 8}} {
    global clock_trunk_rule clock_relax_reach
    set block [ord::get_db_block]
    if {[[ord::get_db_tech] findNonDefaultRule clock_trunk_narrow] eq "NULL" && [$block findNonDefaultRule clock_trunk_narrow] eq "NULL"} {
        create_ndr -name clock_trunk_narrow -width [dict get $clock_trunk_rule -width]
    }
    # A report left by a route before the last one is routed again first
    if {[file exists $congestion]} { route_again $congestion }
    for {set round 0} {$round < $rounds && [file exists $congestion]} {incr round} {
        set channel [open $congestion]
        set text [read $channel]
        close $channel
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net ne "NULL"} { lappend nets $net }
        }
        # With no ruled clock net on the edge itself, the nearest ones, from clock_relax_reach um on
        set reach $clock_relax_reach
        while {![llength [lmap net $nets {expr {[$net getNonDefaultRule] ne "NULL" && [string match clock_* [[$net getNonDefaultRule] getName]] ? $net : [continue]}}]] && $reach < 2000} {
            set nets [clock_nets_near $text $reach]
            set reach [expr {2 * $reach}]
        }
        set relaxed {}
        foreach net $nets {
            if {[$net getNonDefaultRule] eq "NULL"} continue
            set rule [[$net getNonDefaultRule] getName]
            if {$rule in {clock_leaf clock_trunk_narrow}} {
                $net setNonDefaultRule NULL
            } elseif {$rule eq "clock_trunk"} {
                assign_ndr -ndr clock_trunk_narrow -net [$net getName]
            } else {
                continue
            }
            lappend relaxed [$net getName]
        }
        puts "clock rule: [llength $relaxed] clock nets near an edge over capacity give up their spacing: $relaxed"
        if {![llength $relaxed]} break
        route_again $congestion
    }

    # Last, every leaf gives up its spacing
    if {[file exists $congestion]} {
        set released 0
        foreach net [clock_nets] {
            if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_leaf"} {
                $net setNonDefaultRule NULL
                incr released
            }
        }
        puts "clock rule: every leaf gives up its spacing, $released nets"
        route_again $congestion
    }
    set count {}
    foreach net [clock_nets] {
        set rule [$net getNonDefaultRule]
        dict incr count [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    }
    puts "clock rule after global routing: $count"
}

# A global route after one that left edges over capacity writes that route's markers into its own report
# even when it leaves none, so the markers are removed before each route.
proc route_again {congestion} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
    file delete -force $congestion
    global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
}

# Clock nets with a rule of their own whose global route passes within reach um of an edge in a
# congestion report
proc clock_nets_near {text reach} {
    set reach [dbu $reach]
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] [expr {[dbu $x1] + $reach}] [expr {[dbu $y1] + $reach}]]
    }
    set found {}
    foreach net [clock_nets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || ![string match clock_* [$rule getName]]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set hit 0
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set hit 1; break }
            }
            if {$hit} { lappend found $net; break }
        }
    }
    return $found
}

# Clock driver loads
# The charge of each clock edge leaves the driver through its output pin, so the RMS current there is
# C V sqrt(4 f / 3 t) with the driver's fastest edge t, as the electromigration check takes it. This
# lists the drivers that exceed their kind's bound in clock_pin_rms at the fast corner on the current
# parasitics.
proc clock_driver_currents {corner} {
    global clock_pin_rms em_corners clock_sinks_below_memo
    array unset clock_sinks_below_memo
    set period [get_property [get_clocks clk] period]
    set rate [expr {2.0 / ($period * 1e-9)}]
    set volts [dict get $em_corners $corner volts]
    set scene [sta::find_scene $corner]
    set found {}
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set sta_net [get_nets [$net getName]]
        set farads [expr {[$sta_net wire_capacitance $scene max] + [$sta_net pin_capacitance $scene max]}]
        set edge [expr {1e-9 * min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
        if {$edge <= 0} continue
        set amps [expr {$farads * $volts * sqrt(4.0 * $rate / (3.0 * $edge))}]
        set kind [clock_net_kind $net]
        if {$kind eq ""} { set kind leaf }
        lappend found [list [$net getName] [expr {$amps * 1e3}] [expr {$farads * 1e15}] [expr {$edge * 1e12}] $kind]
    }
    set found [lsort -real -decreasing -index 1 $found]
    set over [lmap item $found {expr {[lindex $item 1] > [dict get $clock_pin_rms [lindex $item 4]] ? $item : [continue]}}]
    puts [format "clock drivers at %s: %d nets, %d over the bound at the output pin (%s mA)" $corner [llength $found] \
        [llength $over] $clock_pin_rms]
    foreach item [lrange $found 0 9] {
        puts [format "  %-44s %.3f mA  %.1f fF  %.1f ps  %s" {*}$item]
    }
    return $over
}

# Two-cut vias
# The router places single cuts only, whatever a rule names. After routing, every single cut of a clock
# net above Metal1, and the one on each clock driver's output pin, is swapped for one of the kit's two-cut
# vias, whose second cut lies along the wire that leaves it where it can, and on the pin's own metal at a
# driver. A swap that the design rule check then flags moves to the next candidate, and is taken back when
# none is left. The cuts on the loads' pins stay single, since each carries one load's charge.
set two_cut_vias {Via1 Via2 Via3 Via4}

proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set item [list op $op]
        switch -- $op {
            0 { lappend item layer [$decoder getLayer] type [$decoder getWireType] }
            1 - 2 - 3 { lappend item layer [$decoder getLayer] type [$decoder getWireType] }
            4 { lappend item point [$decoder getPoint] }
            5 { lappend item point [$decoder getPoint_ext] }
            6 { lappend item via [$decoder getVia] }
            7 { lappend item via [$decoder getTechVia] }
            8 { lappend item rect [$decoder getRect] }
            9 { lappend item iterm [$decoder getITerm] }
            10 { lappend item bterm [$decoder getBTerm] }
            11 { lappend item rule [$decoder getRule] }
        }
        lappend ops $item
    }
    odb::delete_dbWireDecoder $decoder
    return $ops
}

proc write_wire_ops {net ops} {
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set item [lindex $ops $index]
        set op [dict get $item op]
        set rule {}
        if {$op <= 3 && $index + 1 < $count && [dict get [lindex $ops [expr {$index + 1}]] op] == 11} {
            set rule [list [dict get [lindex $ops [incr index]] rule]]
        }
        switch -- $op {
            0 { $encoder newPath [dict get $item layer] [dict get $item type] {*}$rule }
            4 - 5 { $encoder addPoint {*}[dict get $item point] }
            6 { $encoder addVia [dict get $item via] }
            7 { $encoder addTechVia [dict get $item via] }
            8 { $encoder addRect {*}[dict get $item rect] }
            9 { $encoder addITerm [dict get $item iterm] }
            10 { $encoder addBTerm [dict get $item bterm] }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# Cut layer of a single-cut technology via, or empty
proc single_cut_layer {via} {
    set cuts {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { lappend cuts [$layer getName] }
    }
    if {[llength $cuts] == 1} { return [lindex $cuts 0] }
    return ""
}

# Directions in which the wires at a point leave it, on either layer of a via there
proc leaving_directions {ops index} {
    set point [dict get [lindex $ops [expr {$index - 1}]] point]
    lassign $point x y
    set directions {}
    foreach neighbour [list [expr {$index - 2}] [expr {$index + 1}]] {
        if {$neighbour < 0 || $neighbour >= [llength $ops]} continue
        set item [lindex $ops $neighbour]
        if {![dict exists $item point]} continue
        lassign [dict get $item point] other_x other_y
        if {$other_y > $y} { lappend directions B } elseif {$other_y < $y} { lappend directions T }
        if {$other_x > $x} { lappend directions L } elseif {$other_x < $x} { lappend directions R }
    }
    return $directions
}

proc inside_pin {iterm layer box} {
    foreach pair [$iterm getGeometries] {
        lassign $pair shape_layer shape
        if {$shape_layer ne $layer} continue
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] <= $x0 && [$shape yMin] <= $y0 && [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

# Cut boxes of a via placed at x y
proc via_cut_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# Whether every cut's centre lies on the pin's metal; the via's own enclosure covers the rest
proc cuts_on_pin {iterm via x y} {
    foreach box [via_cut_boxes $via $x $y] {
        lassign $box x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {![inside_pin $iterm [$via getBottomLayer] [concat $centre $centre]]} { return 0 }
    }
    return 1
}

# Candidate swaps of one net: list of {op index, original via, candidates in order}
proc via_swaps {net} {
    global two_cut_vias clock_driver_via_shift
    set tech [ord::get_db_tech]
    set driver [$net getFirstOutput]
    set ops [wire_ops [$net getWire]]
    set swaps {}
    # Paths that start at a junction of another are left as they are
    foreach item $ops {
        if {[dict get $item op] in {1 2 3}} { return [list $ops {}] }
    }
    for {set index 1} {$index < [llength $ops]} {incr index} {
        set item [lindex $ops $index]
        if {[dict get $item op] != 7} continue
        set via [dict get $item via]
        set cut [single_cut_layer $via]
        if {$cut ni $two_cut_vias} continue
        set previous [lindex $ops [expr {$index - 1}]]
        if {![dict exists $previous point]} continue
        lassign [dict get $previous point] x y
        set at_driver 0
        if {$cut eq "Via1"} {
            if {$driver eq "NULL"} continue
            set at_driver [cuts_on_pin $driver $via $x $y]
            if {!$at_driver} continue
        }
        set order [leaving_directions $ops $index]
        foreach direction {B T L R} {
            if {$direction ni $order} { lappend order $direction }
        }
        # At a pin both cuts must land on the pin's own metal
        set candidates {}
        foreach direction $order {
            set double [$tech findVia ${cut}_DC1$direction]
            if {$double eq "NULL" || ($at_driver && ![cuts_on_pin $driver $double $x $y])} continue
            lappend candidates $double
        }
        if {$at_driver && ![llength $candidates] && $clock_driver_via_shift} {
            set candidates [shifted_driver_vias $ops $index $driver $x $y]
        }
        set patches {}
        if {$at_driver} { set patches [pin_patches $ops $x $y] }
        if {[llength $candidates]} { lappend swaps [list $index $via $candidates [list $x $y] $at_driver $patches] }
    }
    return [list $ops $swaps]
}

# Two-cut vias moved along a driver's pin
# Where the router's access point lies too near the end of a pin finger for a second cut on either side, the
# two-cut via moves along the finger to the nearest place where both cuts land on the pin and its Metal2 still
# covers the access point. Only a path of its own, from Metal1 at the pin up through the cut, is moved. Where
# the net's Metal2 already runs through the new place the via lands on that wire, and the wire's end at the
# old point moves with it when nothing else joins there. Otherwise a Metal2 piece inside the via's own metal
# joins it back to the point, unless another Metal2 wire of the net runs along that piece. The router's short
# Metal1 stubs at the old point go, since they would be left hanging on the pin. Each candidate is the via,
# its offset in database units, whether it takes a piece, the stubs and the wire ends to move, nearest first.
proc metal2_segments {ops} {
    set segments {}
    set layer ""
    set last ""
    set index 0
    foreach item $ops {
        switch -- [dict get $item op] {
            0 - 1 - 2 - 3 {
                set layer [[dict get $item layer] getName]
                set last ""
            }
            4 - 5 {
                set point [lrange [dict get $item point] 0 1]
                if {$layer eq "Metal2" && $last ne "" && [lindex $last 1] ne $point} {
                    lappend segments [list {*}[lindex $last 1] {*}$point [lindex $last 0] $index]
                }
                set last [list $index $point]
            }
            6 - 7 {
                set via [dict get $item via]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            }
        }
        incr index
    }
    return $segments
}

# Vias other than the one at index that join Metal2 at a point
proc metal2_vias_at {ops index x y} {
    set count 0
    for {set other 1} {$other < [llength $ops]} {incr other} {
        set item [lindex $ops $other]
        if {$other == $index || [dict get $item op] ni {6 7}} continue
        set previous [lindex $ops [expr {$other - 1}]]
        if {![dict exists $previous point] || [lrange [dict get $previous point] 0 1] ne [list $x $y]} continue
        set via [dict get $item via]
        if {"Metal2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} { incr count }
    }
    return $count
}

# Paths on Metal1 of points alone, one of them at the point, which a moved via would leave hanging on the pin
proc pin_stubs {ops x y} {
    set found {}
    set count [llength $ops]
    for {set index 0} {$index + 1 < $count} {incr index} {
        set item [lindex $ops $index]
        if {[dict get $item op] != 0 || [[dict get $item layer] getName] ne "Metal1"} continue
        set last $index
        set plain 1
        set here 0
        while {$last + 1 < $count && [dict get [lindex $ops [expr {$last + 1}]] op] != 0} {
            incr last
            set op [dict get [lindex $ops $last] op]
            if {$op == 4 && [lrange [dict get [lindex $ops $last] point] 0 1] eq [list $x $y]} { set here 1 }
            if {$op ni {4 5 11}} { set plain 0 }
        }
        if {$plain && $here && $last > $index + 1} { lappend found [list $index $last] }
    }
    return $found
}

proc shifted_driver_vias {ops index driver x y} {
    set tech [ord::get_db_tech]
    if {$index < 2} { return {} }
    set path [lindex $ops [expr {$index - 2}]]
    if {[dict get $path op] != 0 || [[dict get $path layer] getName] ne "Metal1"} { return {} }
    if {$index + 1 < [llength $ops] && [dict get [lindex $ops [expr {$index + 1}]] op] != 0} { return {} }
    set segments [metal2_segments $ops]
    set stubs [pin_stubs $ops $x $y]
    set joined [metal2_vias_at $ops $index $x $y]
    set grid [dbu 0.005]
    set found {}
    foreach {direction axis_x axis_y} {B 0 1 T 0 1 L 1 0 R 1 0} {
        set double [$tech findVia Via1_DC1$direction]
        if {$double eq "NULL"} continue
        set top {}
        foreach box [$double getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal2"} { set top [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        if {![llength $top]} continue
        lassign $top top_x0 top_y0 top_x1 top_y1
        set fit ""
        for {set shift $grid} {$shift <= [dbu 0.41] && $fit eq ""} {incr shift $grid} {
            foreach sign {-1 1} {
                set dx [expr {$sign * $shift * $axis_x}]
                set dy [expr {$sign * $shift * $axis_y}]
                if {-$dx < $top_x0 || -$dx > $top_x1 || -$dy < $top_y0 || -$dy > $top_y1} continue
                set new_x [expr {$x + $dx}]
                set new_y [expr {$y + $dy}]
                if {![cuts_on_pin $driver $double $new_x $new_y]} continue

                set piece 1
                set trims {}
                set ends 0
                foreach segment $segments {
                    lassign $segment x0 y0 x1 y1 first second
                    if {($x0 == $x && $y0 == $y) || ($x1 == $x && $y1 == $y)} { incr ends }
                }
                foreach segment $segments {
                    lassign $segment x0 y0 x1 y1 first second
                    set on [expr {$new_x >= min($x0, $x1) && $new_x <= max($x0, $x1) && $new_y >= min($y0, $y1) && $new_y <= max($y0, $y1)}]
                    set along [expr {$dx == 0 ? $x0 == $x && $x1 == $x : $y0 == $y && $y1 == $y}]
                    set overlap [expr {$dx == 0 ? min(max($y0, $y1), max($y, $new_y)) - max(min($y0, $y1), min($y, $new_y))
                                                : min(max($x0, $x1), max($x, $new_x)) - max(min($x0, $x1), min($x, $new_x))}]
                    if {$on && $piece ne ""} {
                        set piece 0
                        if {$ends == 1 && !$joined} {
                            if {$x0 == $x && $y0 == $y} { lappend trims $first }
                            if {$x1 == $x && $y1 == $y} { lappend trims $second }
                        }
                    } elseif {$along && $overlap > 0} {
                        set piece ""
                    }
                }
                if {$piece eq ""} continue
                set fit [list $shift [list $double $dx $dy $piece $stubs $trims]]
                break
            }
        }
        if {$fit ne ""} { lappend found $fit }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Paths of patches alone on Metal1 at a point, as first and last op index
# The router fills the notch between a single cut's Metal1 and the driver's pin with a patch, which a
# two-cut via may no longer touch, and its check then reports the patch as loose. The two-cut via's Metal1
# lies on the pin, so a patch that it does not touch goes with the swap.
proc pin_patches {ops x y} {
    set found {}
    set count [llength $ops]
    for {set index 0} {$index + 2 < $count} {incr index} {
        set item [lindex $ops $index]
        if {[dict get $item op] != 0 || [[dict get $item layer] getName] ne "Metal1"} continue
        set point [lindex $ops [expr {$index + 1}]]
        if {[dict get $point op] != 4 || [dict get $point point] ne [list $x $y]} continue
        set last [expr {$index + 1}]
        while {$last + 1 < $count && [dict get [lindex $ops [expr {$last + 1}]] op] == 8} { incr last }
        if {$last == $index + 1} continue
        if {$last + 1 < $count && [dict get [lindex $ops [expr {$last + 1}]] op] != 0} continue
        lappend found [list $index $last]
    }
    return $found
}

proc swap_clock_vias {report} {
    set block [ord::get_db_block]
    set state {}
    set tried 0
    foreach net [clock_nets] {
        if {[$net getWire] eq "NULL"} continue
        lassign [via_swaps $net] ops swaps
        if {![llength $swaps]} continue
        dict set state [$net getName] [list $ops $swaps [lrepeat [llength $swaps] 0]]
        incr tried [llength $swaps]
    }

    # Each round writes every net with its current candidate, checks the design, and moves each via
    # near a marker to its next candidate, or back to its single cut when none is left. In the last
    # rounds every swapped via near a marker, on any net, goes back to its single cut.
    set rounds 10
    for {set round 0} {$round < $rounds} {incr round} {
        dict for {name entry} $state {
            lassign $entry ops swaps choices
            write_wire_ops [$block findNet $name] [chosen_ops $ops $swaps $choices]
        }
        set last [expr {$round >= $rounds - 3}]
        lassign [flagged_vias $state $report $last] markers flagged
        puts "two-cut vias: round $round, $markers markers, [expr {[llength $flagged] / 2}] swapped vias near one"
        if {!$markers} break
        foreach {name position} $flagged {
            lassign [dict get $state $name] ops swaps choices
            lset choices $position [expr {$last ? 99 : [lindex $choices $position] + 1}]
            dict set state $name [list $ops $swaps $choices]
        }
    }
    if {$markers} {
        error "two-cut vias: $markers markers of the rule check remain, see $report"
    }

    # Driver pins once more
    # A driver's via goes back to its single cut after two flagged rounds, often beside swaps that went back
    # later, and that cut carries the net's whole charge. So every driver via left single is tried again on
    # the settled layout, and if a marker is still left after the last round, the settled layout is restored.
    set settled $state
    set retried 0
    dict for {name entry} $state {
        lassign $entry ops swaps choices
        set position 0
        foreach swap $swaps choice $choices {
            if {[lindex $swap 4] && $choice >= [llength [lindex $swap 2]]} {
                lset choices $position 0
                incr retried
            }
            incr position
        }
        dict set state $name [list $ops $swaps $choices]
    }
    set rounds [expr {$retried ? 4 : 0}]
    for {set round 0} {$round <= $rounds} {incr round} {
        dict for {name entry} $state {
            lassign $entry ops swaps choices
            write_wire_ops [$block findNet $name] [chosen_ops $ops $swaps $choices]
        }
        lassign [flagged_vias $state $report 0] markers flagged
        puts "two-cut vias: driver pins again, round $round, $markers markers, [expr {[llength $flagged] / 2}] swapped vias near one"
        if {!$markers || $round == $rounds} break
        foreach {name position} $flagged {
            lassign [dict get $state $name] ops swaps choices
            lset choices $position [expr {$round == $rounds - 1 ? 99 : [lindex $choices $position] + 1}]
            dict set state $name [list $ops $swaps $choices]
        }
    }
    if {$markers} {
        set state $settled
        dict for {name entry} $state {
            lassign $entry ops swaps choices
            write_wire_ops [$block findNet $name] [chosen_ops $ops $swaps $choices]
        }
        lassign [flagged_vias $state $report 0] markers flagged
        puts "two-cut vias: driver pins again left markers, settled layout restored with $markers markers"
        if {$markers} {
            error "two-cut vias: $markers markers of the rule check remain, see $report"
        }
    }
    set kept 0
    set pins 0
    dict for {name entry} $state {
        lassign $entry ops swaps choices
        foreach swap $swaps choice $choices {
            if {$choice < [llength [lindex $swap 2]]} {
                incr kept
                incr pins [lindex $swap 4]
            }
        }
    }
    set drivers 0
    foreach net [clock_nets] {
        if {[$net getWire] ne "NULL" && [$net getFirstOutput] ne "NULL"} { incr drivers }
    }
    puts "two-cut vias: $kept of $tried single cuts on clock nets swapped, $pins of them on the pins of $drivers clock drivers"
    global clock_wide_tapers
    if {$clock_wide_tapers} { widen_driver_tapers $report }
}

# Whether a patch path's rectangles touch the Metal1 of a via at the same point, or moved by dx dy from it
proc patch_touches {ops range via {dx 0} {dy 0}} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
        foreach item [lrange $ops {*}$range] {
            if {[dict get $item op] != 8} continue
            lassign [dict get $item rect] x0 y0 x1 y1
            if {$x0 <= [$box xMax] + $dx && $x1 >= [$box xMin] + $dx && $y0 <= [$box yMax] + $dy && $y1 >= [$box yMin] + $dy} {
                return 1
            }
        }
    }
    return 0
}

# A candidate is a via, or a via with its offset from the point; a moved via ends its path with a piece
# back to the point, which is inserted last together with the dropped patches, from the end backwards.
proc chosen_ops {ops swaps choices} {
    set new $ops
    set edits {}
    foreach swap $swaps choice $choices {
        lassign $swap index via candidates point at_driver patches
        if {$choice < [llength $candidates]} {
            lassign [lindex $candidates $choice] double dx dy piece stubs trims
            if {$dx eq ""} {
                set dx 0
                set dy 0
            } else {
                lassign $point x y
                set moved [list [expr {$x + $dx}] [expr {$y + $dy}]]
                lset new [expr {$index - 1}] [dict replace [lindex $ops [expr {$index - 1}]] point $moved]
                if {$piece} { lappend edits [list [expr {$index + 1}] [expr {$index + 1}] insert [list op 4 point $point]] }
                foreach trim $trims { lset new $trim [dict replace [lindex $ops $trim] point $moved] }
                foreach range $stubs { lappend edits [list {*}$range drop {}] }
            }
            lset new $index [dict replace [lindex $ops $index] via $double]
            foreach range $patches {
                if {![patch_touches $ops $range $double $dx $dy]} { lappend edits [list {*}$range drop {}] }
            }
        }
    }
    # A patch path may start where the piece goes, so at one index the drop comes first
    foreach edit [lsort -integer -decreasing -index 0 [lsort -index 2 [lsort -unique $edits]]] {
        lassign $edit first last kind item
        if {$kind eq "insert"} {
            set new [linsert $new $first $item]
        } else {
            set new [lreplace $new $first $last]
        }
    }
    return $new
}

# Markers of a report as boxes in database units, with the nets they name, the reach and the kind given;
# of the router's own check only the opens are taken, since the rule check has the rest
proc read_markers {report reach open} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers {}
    set number {\s*([-0-9.]+),?\s*}
    set pattern "violation type: (\[^\n\]*)\n\\s*srcs:(\[^\n\]*)\n\\s*bbox = \\($number$number\\) - \\($number$number\\)"
    # A moved via can also leave a wire end or a stub that the router's check reports under kinds of its own.
    # A swap at a driver pin can leave a Tie marker without any move, as on the 120 MHz layout with the SRAM ties
    # (run r48), where the routing stage's last check then stopped on it.
    global clock_driver_via_shift
    set kinds {LoosePatch Open Tie}
    if {$clock_driver_via_shift} { lappend kinds DeadEnd Overlap }
    foreach {match type sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        if {$open && [string trim $type] ni $kinds} continue
        set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string map {\\ ""} [string range $source 4 end]}]
        lappend markers [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $nets $reach $open]
    }
    return $markers
}

# Vias whose neighbourhood holds a marker of the design rule check, as net name and swap position
# The rule check sees spacing and shorts, the router's own check also pieces of a net that a swapped via
# no longer joins, which may lie further off.
proc flagged_vias {state report wide} {
    drt::check_drc -output_file $report -marker_name clock_vias
    set markers [read_markers $report [dbu 0.8] 0]
    detailed_route -check_only -output_drc $report.open -verbose 0
    set markers [concat $markers [read_markers $report.open [dbu 2.0] 1]]
    set bucket [dbu 10.0]
    set swapped {}
    dict for {name entry} $state {
        lassign $entry ops swaps choices
        set position 0
        foreach swap $swaps choice $choices {
            if {$choice < [llength [lindex $swap 2]]} {
                lassign [lindex $swap 3] x y
                dict lappend swapped [expr {$x / $bucket}],[expr {$y / $bucket}] [list $name $position $x $y [lindex $swap 4]]
            }
            incr position
        }
    }

    # The vias near a marker on the nets that it names move on, those on driver pins only when no other
    # via is there to blame or the net is broken. Wide, every via within 3 um of a marker moves on.
    set flagged {}
    foreach box $markers {
        lassign $box x0 y0 x1 y1 nets reach open
        if {$wide} {
            set nets {}
            set reach [dbu 3.0]
            set open 1
        }
        set near {}
        for {set bx [expr {($x0 - $reach) / $bucket}]} {$bx <= ($x1 + $reach) / $bucket} {incr bx} {
            for {set by [expr {($y0 - $reach) / $bucket}]} {$by <= ($y1 + $reach) / $bucket} {incr by} {
                if {![dict exists $swapped $bx,$by]} continue
                foreach item [dict get $swapped $bx,$by] {
                    lassign $item name position x y at_driver
                    if {[llength $nets] && [string map {\\ ""} $name] ni $nets} continue
                    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
                        lappend near $item
                    }
                }
            }
        }
        set others [lsearch -all -inline -index 4 $near 0]
        foreach item [expr {[llength $others] && !$open ? $others : $near}] {
            dict set flagged [lindex $item 0],[lindex $item 1] [lrange $item 0 1]
        }
    }
    set flagged [concat {*}[dict values $flagged]]
    return [list [llength $markers] $flagged]
}

# Tapers at the drivers
# The router narrows a ruled wire to the default width where it meets a pin, so the short piece that leaves
# a trunk driver's via is 0.2 um wide and carries the net's whole charge. Each such piece within
# clock_taper_reach um of the driver's pin takes the trunk width again. A piece near a marker of the rule
# check or the router's own check goes back to its taper.
proc driver_tapers {net reach} {
    set driver [$net getFirstOutput]
    set rule [$net getNonDefaultRule]
    if {$driver eq "NULL" || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} { return {} }
    set pin [$driver getBBox]
    set x0 [expr {[$pin xMin] - $reach}]
    set y0 [expr {[$pin yMin] - $reach}]
    set x1 [expr {[$pin xMax] + $reach}]
    set y1 [expr {[$pin yMax] + $reach}]
    set ops [wire_ops [$net getWire]]
    set count [llength $ops]
    set tapers {}
    for {set index 0} {$index < $count} {incr index} {
        set item [lindex $ops $index]
        if {[dict get $item op] != 0} continue
        if {$index + 1 < $count && [dict get [lindex $ops [expr {$index + 1}]] op] == 11} continue
        set layer_rule [$rule getLayerRule [dict get $item layer]]
        if {$layer_rule eq "NULL"} continue

        # A plain run of two or more points, one of them beside the pin
        set points {}
        set plain 1
        for {set next [expr {$index + 1}]} {$next < $count && [dict get [lindex $ops $next] op] != 0} {incr next} {
            set op [dict get [lindex $ops $next] op]
            if {$op == 4} {
                lappend points [lrange [dict get [lindex $ops $next] point] 0 1]
            } else {
                set plain 0
            }
        }
        if {!$plain || [llength $points] < 2} continue
        set near 0
        foreach point $points {
            lassign $point x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set near 1 }
        }
        if {!$near} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        lappend tapers [list $index $layer_rule [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    return [list $ops $tapers]
}

proc widened_ops {ops tapers kept} {
    set new $ops
    foreach taper [lsort -integer -decreasing -index 0 $tapers] {
        lassign $taper index layer_rule
        if {[lsearch -exact $kept $index] < 0} continue
        set new [linsert $new [expr {$index + 1}] [list op 11 rule $layer_rule]]
    }
    return $new
}

proc widen_driver_tapers {report} {
    global clock_taper_reach
    set block [ord::get_db_block]
    set state {}
    set total 0
    foreach net [clock_nets] {
        if {[$net getWire] eq "NULL"} continue
        set found [driver_tapers $net [dbu $clock_taper_reach]]
        if {![llength $found] || ![llength [lindex $found 1]]} continue
        lassign $found ops tapers
        dict set state [$net getName] [list $ops $tapers [lmap taper $tapers {lindex $taper 0}]]
        incr total [llength $tapers]
    }

    # Each round drops the widened pieces near a marker; the last drops every one near any marker
    set rounds 4
    for {set round 0} {$round <= $rounds} {incr round} {
        dict for {name entry} $state {
            lassign $entry ops tapers kept
            write_wire_ops [$block findNet $name] [widened_ops $ops $tapers $kept]
        }
        drt::check_drc -output_file $report -marker_name clock_tapers
        set markers [read_markers $report [dbu 0.8] 0]
        detailed_route -check_only -output_drc $report.open -verbose 0
        set markers [concat $markers [read_markers $report.open [dbu 2.0] 1]]
        puts "driver tapers: round $round, [llength $markers] markers"
        if {![llength $markers] || $round == $rounds} break
        set wide [expr {$round >= $rounds - 1}]
        dict for {name entry} $state {
            lassign $entry ops tapers kept
            set left {}
            foreach taper $tapers {
                lassign $taper index layer_rule x0 y0 x1 y1
                if {[lsearch -exact $kept $index] < 0} continue
                set hit 0
                foreach box $markers {
                    lassign $box mx0 my0 mx1 my1 nets reach
                    if {$wide} { set reach [dbu 3.0]; set nets {} }
                    if {[llength $nets] && [string map {\\ ""} $name] ni $nets} continue
                    if {$x0 <= $mx1 + $reach && $x1 >= $mx0 - $reach && $y0 <= $my1 + $reach && $y1 >= $my0 - $reach} {
                        set hit 1
                        break
                    }
                }
                if {!$hit} { lappend left $index }
            }
            dict set state $name [list $ops $tapers $left]
        }
    }

    # Markers left: every taper goes back
    if {[llength $markers]} {
        dict for {name entry} $state {
            lassign $entry ops tapers kept
            write_wire_ops [$block findNet $name] $ops
        }
        puts "driver tapers: markers left, every taper restored"
        return
    }
    set widened 0
    dict for {name entry} $state { incr widened [llength [lindex $entry 2]] }
    puts "driver tapers: $widened of $total pieces beside trunk drivers widened on [dict size $state] nets"
}
