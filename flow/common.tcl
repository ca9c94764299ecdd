# Procedures shared by the layout stages

# Each pattern of a constraint query must match something. An empty match would drop its part
# of the constraint without a word, so it is an error here.
proc strict_query {query args} {
    set flags {}
    set patterns {}
    set quiet 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -quiet { set quiet 1 }
            -of_objects { set quiet 1; incr i }
            -filter - -hsc { incr i }
            default {
                if {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
        }
    }
    if {!$quiet} {
        foreach pattern $patterns {
            if {![llength [::loose_$query -quiet {*}$flags $pattern]]} {
                error "$query $pattern matches nothing"
            }
        }
    }
    ::loose_$query {*}$args
}

proc read_constraints {file} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        if {[info commands ::loose_$query] eq ""} {
            rename ::$query ::loose_$query
            interp alias {} ::$query {} strict_query $query
        }
    }
    read_sdc $file
}

proc open_stage {stage} {
    global build_dir design flow_sdc platform_dir
    read_db $build_dir/$stage.odb
    read_constraints $flow_sdc
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Every endpoint constrained, every register clocked, no loops
proc require_constrained {report} {
    check_setup -verbose > $report
    set findings [string trim [read [set channel [open $report]]]]
    close $channel
    if {$findings ne ""} {
        error "check_setup found gaps in the constraints, see $report"
    }
}

# Every supply pin of every instance on a net
proc require_connected_supplies {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "$open_pins supply pins are not connected"
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The macro of an SRAM wrapper instance such as u_post0
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Clock pins of the SRAM macros, found by their masters
proc sram_clock_pins {} {
    global sram_clock_pin_names
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $sram_clock_pin_names {
            lappend names "[$inst getName]/$pin"
        }
    }
    if {![llength $names]} {
        error "no SRAM clock pins found"
    }
    get_pins $names
}

# The first cell of the clock tree that drives more than one load, and its distance from the die's centre
proc clock_tree_root {clock_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock_port] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set inst [[lindex $loads 0] getInst]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {[llength $loads] != 1 || $output eq "" || [[$inst getMaster] isBlock]} {
            set driver [$net getFirstOutput]
            return [list [expr {$driver eq "NULL" ? "" : [$driver getInst]}] [llength $loads]]
        }
        set net [$output getNet]
    }
}

proc report_clock_tree_root {clock_port} {
    lassign [clock_tree_root $clock_port] root loads
    if {$root eq ""} {
        error "$clock_port drives its $loads loads without a tree"
    }
    set die [[ord::get_db_block] getDieArea]
    set box [$root getBBox]
    set dx [microns [expr {[$box xMin] + ([$box dx] / 2) - [$die xCenter]}]]
    set dy [microns [expr {[$box yMin] + ([$box dy] / 2) - [$die yCenter]}]]
    puts [format "clock tree: root %s (%s, %d loads) %.1f um from the die's centre" \
        [$root getName] [[$root getMaster] getName] $loads [expr {hypot($dx, $dy)}]]
}

# A high-fanout input reaches its loads through a buffer tree, no net above the fanout limit
proc require_fanout_tree {port limit} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set loads 0
    set worst 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![string match *buf* [$master getName]] && ![string match *inv* [$master getName]]} {
                incr loads
                continue
            }
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        set worst [expr {max($worst, $fanout)}]
    }
    puts "$port: $loads loads behind $buffers buffers, fanout at most $worst"
    if {$worst > $limit} {
        error "$port drives a net of fanout $worst, over the limit of $limit"
    }
}

# Worst setup and hold slack and total negative slack at each corner
proc report_corner_slacks {} {
    global timing_corners
    foreach corner [dict keys $timing_corners] {
        puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Slacks at each corner and the worst setup and hold paths, for one stage
proc write_timing_summary {stage} {
    global build_dir timing_corners
    set reports $build_dir/reports
    file mkdir $reports
    set summary [open $reports/timing_$stage.txt w]
    foreach corner [dict keys $timing_corners] {
        foreach {side label} {max setup min hold} {
            puts $summary [format "%s %s wns_ns %.3f tns_ns %.3f" $corner $label \
                [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
        }
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/paths_setup_$stage.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/paths_hold_$stage.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$stage.rpt
    puts [string trim [read [set channel [open $reports/timing_$stage.txt]]]]
    close $channel
}

# The router writes a congestion report only when some gcell edge is over its capacity, and lists
# every such edge in it. The session names the route in the error.
proc require_no_overflow {report {session "global routing"}} {
    if {![grt::have_routes]} {
        error "$session: no global routes to judge"
    }
    if {![file exists $report]} {
        puts "$session: no gcell edge over capacity"
        return
    }
    set channel [open $report]
    set overflow [regexp -all {violation type:} [read $channel]]
    close $channel
    error "$session: global routing left $overflow gcell edges over capacity, see $report"
}

# An incremental session closed with its own congestion report; returns the count of gcell edges over
# capacity. The router keeps the last report's name for later routes and writes the markers of an earlier
# route into a report of its own, so both are cleared first. The router's incremental update makes only a few
# passes over its overflow, so the signal nets that cross an edge left over capacity are routed again in
# another session, up to retries times. Clock nets are left, since they would lose their two-cut vias, unless
# the session routes clock nets itself and swaps their vias after it (relax_clock 1): a clock net across such an
# edge then gives up its extra spacing as in the global routing stage, a trunk all but its width.
proc close_incremental_route {session report {retries 3} {relax_clock 0}} {
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        set category [$block findMarkerCategory "Global route"]
        if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
        file delete -force $report
        if {[catch {global_route -end_incremental -congestion_report_file $report -congestion_iterations 100} message]} {
            error "$session: $message"
        }
        if {![file exists $report]} {
            puts "$session: no gcell edge over capacity"
            return 0
        }
        set channel [open $report]
        set text [read $channel]
        close $channel
        set overflow [regexp -all {violation type:} $text]
        if {$attempt >= $retries} {
            puts "$session: $overflow gcell edges over capacity after $retries more sessions"
            return $overflow
        }

        set crossing {}
        set relaxed {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet [string map {\\ ""} $name]]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK" && $relax_clock} {
                set rule [$net getNonDefaultRule]
                if {$rule eq "NULL"} continue
                if {[$rule getName] eq "clock_trunk"} {
                    if {[$block findNonDefaultRule clock_trunk_narrow] eq "NULL"} {
                        create_ndr -name clock_trunk_narrow -width [dict get $::clock_trunk_rule -width]
                    }
                    assign_ndr -ndr clock_trunk_narrow -net [$net getName]
                } else {
                    $net setNonDefaultRule NULL
                }
                lappend relaxed [$net getName]
            } elseif {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            lappend crossing $net
        }
        if {[llength $relaxed]} { puts "$session: clock nets across edges over capacity give up their spacing: $relaxed" }
        if {![llength $crossing]} { return $overflow }
        global_route -start_incremental
        set marked 0
        foreach net [lsort -unique $crossing] {
            set driver [$net getFirstOutput]
            set kept [list [[$driver getInst] isDoNotTouch] [$net isDoNotTouch]]
            [$driver getInst] setDoNotTouch 0
            $net setDoNotTouch 0
            $driver disconnect
            $driver connect $net
            [$driver getInst] setDoNotTouch [lindex $kept 0]
            $net setDoNotTouch [lindex $kept 1]
            incr marked
        }
        puts "$session: $overflow gcell edges over capacity, $marked nets across them routed again"
    }
}

# The same, where no edge may be left over capacity
proc end_incremental_route {session report {relax_clock 0}} {
    set overflow [close_incremental_route $session $report 3 $relax_clock]
    if {$overflow} {
        error "$session: global routing left $overflow gcell edges over capacity, see $report"
    }
}

# The detailed router's own check finds no violation
proc require_clean_route {report} {
    set count [detailed_route -check_only -output_drc $report -verbose 0]
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "detailed routing: $markers violations"
    if {$markers} {
        error "detailed routing left $markers violations, see $report"
    }
}

proc require_no_antennas {report} {
    set count [check_antennas -report_file $report]
    puts "antennas: $count violations"
    if {$count} {
        error "$count antenna violations, see $report"
    }
}

# Wires of the nets whose pins changed since a signature, taken off for routing again
proc unroute_changed_nets {before} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name signature} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr touched
        }
    }
    return $touched
}

# Each signal net's pins and their places, to find the nets that an edit touched
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Tie cells of held asynchronous pins further than tie_reach from their pins, and of tied SRAM inputs further
# than sram_tie_reach, with the distance and the reach
proc far_ties {} {
    global held_pins tie_reach sram_tie_reach
    set far {}
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {$sram_tie_reach > 0} {
                foreach load [tied_inputs $inst] { lappend loads $load $sram_tie_reach }
            }
            continue
        }
        foreach {pin inactive} $held_pins {
            set load [$inst findITerm $pin]
            if {$load eq "NULL" || [$load getNet] eq "NULL" || ![[$load getNet] isDoNotTouch]} continue
            lappend loads $load $tie_reach
        }
    }
    foreach {load reach} $loads {
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set from [$driver getBBox]
        set to [$load getBBox]
        set distance [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
        if {$distance > [dbu $reach]} { lappend far [list [$driver getInst] $load $distance $reach] }
    }
    return $far
}

# Input pins of a macro on kept nets of their own from a tie cell
proc tied_inputs {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Site for a tie cell whose output lies nearest its pins, in the pins' row or up to three rows over or under it,
# clear of the cells in taken (row to intervals); {distance x y orient}, or {} where none lies within reach.
# Pins that share the tie are reached from their middle, less the furthest pin's offset from it.
proc tie_site {tie loads taken rows reach} {
    set reach [dbu $reach]
    set master [$tie getMaster]
    set width [$master getWidth]
    set output [[$tie getFirstOutput] getMTerm]
    set offset_x [[$output getBBox] xCenter]
    set offset_y [[$output getBBox] yCenter]
    set pin_x 0
    set pin_y 0
    foreach load $loads {
        set box [$load getBBox]
        incr pin_x [$box xCenter]
        incr pin_y [$box yCenter]
    }
    set pin_x [expr {$pin_x / [llength $loads]}]
    set pin_y [expr {$pin_y / [llength $loads]}]
    set spread 0
    foreach load $loads {
        set box [$load getBBox]
        set spread [expr {max($spread, abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y))}]
    }
    set reach [expr {$reach - $spread}]
    set target [expr {$pin_x - $offset_x}]
    set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
    set height [$master getHeight]
    set middle [expr {$bottom + (($pin_y - $bottom) / $height) * $height}]
    set best {}
    foreach step {0 1 -1 2 -2 3 -3} {
        set y [expr {$middle + $step * $height}]
        if {![dict exists $rows $y]} continue
        set cells [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        foreach segment [dict get $rows $y] {
            lassign $segment left right orient site
            set tie_y [expr {$y + ($orient eq "MX" ? $height - $offset_y : $offset_y)}]
            set budget [expr {$reach - abs($tie_y - $pin_y)}]
            if {$budget < 0} continue
            set cursor $left
            foreach cell [concat $cells [list [list $right $right]]] {
                lassign $cell start end
                if {$end <= $cursor} continue
                set low [expr {max($cursor, $target - $budget)}]
                set high [expr {min($start, $right) - $width}]
                set high [expr {min($high, $target + $budget)}]
                set low [expr {$left + (($low - $left + $site - 1) / $site) * $site}]
                set high [expr {$left + (($high - $left) / $site) * $site}]
                if {$low <= $high} {
                    set x [expr {$left + ((min(max($target, $low), $high) - $left) / $site) * $site}]
                    set x [expr {max($x, $low)}]
                    set distance [expr {abs($x - $target) + abs($tie_y - $pin_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y $orient]
                    }
                }
                set cursor [expr {max($cursor, $end)}]
                if {$cursor >= $right} break
            }
        }
    }
    return $best
}

# Row pieces between macro_pin_halo and macro_halo on each macro's pin side, over the macro's width, named
# ROW_PIN_*; returns how many were made
proc create_pin_edge_rows {} {
    global macro_halo macro_pin_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_master [[lindex [$block getRows] 0] getSite]
    set site_width [$site_master getWidth]
    set pitch [$site_master getHeight]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_below 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pins_below [expr {[lindex [$iterm getAvgXY] 2] < [$box yCenter]}]
            break
        }
        set left [expr {[$core xMin] + (([$box xMin] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {([$box xMax] - $left) / $site_width}]
        for {set index 0} {[$core yMin] + ($index + 1) * $pitch <= [$core yMax]} {incr index} {
            set bottom [expr {[$core yMin] + $index * $pitch}]
            set gap [expr {$pins_below ? [$box yMin] - $bottom - $pitch : $bottom - [$box yMax]}]
            if {$gap < [dbu $macro_pin_halo] || $gap >= [dbu $macro_halo]} continue
            odb::dbRow_create $block ROW_PIN_[$inst getName]_$index $site_master $left $bottom \
                [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_width
            incr added
        }
    }
    return $added
}

# Rows by their bottom edge, each a list of {left right orient site_width}
proc row_segments {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

# Each such tie cell moves to the free sites nearest its pin. Where none are free within reach, it takes the
# nearest sites that no fixed cell holds and is fixed there while the placement is legalized again, so that
# the cells under it make room. A tie keeps its placement status, and one whose register is fixed stays.
# Macros never move, so their ties alone move towards them and stay fixed once beside them.
proc place_ties_near {} {
    set block [ord::get_db_block]
    set rows [row_segments]
    set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    # Moving a register beside its tie can push it away again in a crowded row, so the rounds and that move
    # are tried twice
    for {set pass 0} {$pass < 2 && [llength [far_ties]]} {incr pass} {
        for {set round 0} {$round < 10 && [llength [set far [far_ties]]]} {incr round} {
            puts "tied pins: [llength $far] tie cells beyond their reach, round $round"

            # Cells and blockages in each row, all of them and the fixed ones
            set taken {}
            set fixed {}
            set boxes {}
            # Soft blockages only steer global placement, and a tie cell is small enough for the mouths
            foreach blockage [$block getBlockages] {
                if {[$blockage isSoft]} continue
                lappend boxes [list [$blockage getBBox] 1]
            }
            foreach inst [$block getInsts] {
                if {![$inst isPlaced]} continue
                lappend boxes [list [$inst getBBox] [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]]
            }
            foreach entry $boxes {
                lassign $entry box held
                set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
                for {} {$y < [$box yMax]} {incr y $height} {
                    dict lappend taken $y [list [$box xMin] [$box xMax]]
                    if {$held} { dict lappend fixed $y [list [$box xMin] [$box xMax]] }
                }
            }

            set moved {}
            set shared {}
            foreach entry $far {
                lassign $entry tie load distance reach
                set macro [[[$load getInst] getMaster] isBlock]
                if {!$macro && [[$load getInst] getPlacementStatus] in {FIRM LOCKED COVER}} continue

                # A tie that several SRAM pins share moves once a round, for all of them
                set loads $load
                if {$macro} {
                    if {[dict exists $shared $tie]} continue
                    dict set shared $tie 1
                    set loads {}
                    foreach iterm [[[$tie getFirstOutput] getNet] getITerms] {
                        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend loads $iterm }
                    }
                }
                set status PLACED
                set site [tie_site $tie $loads $taken $rows $reach]
                # Clear of the register itself, which legalization would otherwise push away from its tie
                if {$site eq ""} {
                    set status FIRM
                    set avoid $fixed
                    if {!$macro} {
                        set box [[$load getInst] getBBox]
                        set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
                        for {} {$y < [$box yMax]} {incr y $height} {
                            dict lappend avoid $y [list [$box xMin] [$box xMax]]
                        }
                    }
                    set site [tie_site $tie $loads $avoid $rows $reach]
                }
                if {$site eq "" && $macro} continue

                # Where held cells fill every site within reach of the pin, the register moves beside its tie
                if {$site eq ""} {
                    set box [$tie getBBox]
                    [$load getInst] setOrient [$tie getOrient]
                    [$load getInst] setLocation [$box xMax] [$box yMin]
                    continue
                }
                lassign $site distance x y orient
                if {$macro} { set status FIRM }
                lappend moved $tie [expr {$macro ? "FIRM" : [$tie getPlacementStatus]}]
                $tie setPlacementStatus PLACED
                $tie setOrient $orient
                $tie setLocation $x $y
                $tie setPlacementStatus $status
                set interval [list $x [expr {$x + [[$tie getMaster] getWidth]}]]
                dict lappend taken $y $interval
                dict lappend fixed $y $interval
            }
            detailed_placement
            foreach {tie status} $moved { $tie setPlacementStatus $status }
        }

        # Registers that the rounds leave out of reach move beside their ties, which stay where they are
        set far [far_ties]
        if {[llength $far]} {
            foreach entry $far {
                lassign $entry tie load
                if {[[[$load getInst] getMaster] isBlock]} continue
                set box [$tie getBBox]
                [$load getInst] setOrient [$tie getOrient]
                [$load getInst] setLocation [$box xMax] [$box yMin]
            }
            detailed_placement
            set far [far_ties]
        }
    }
    set far [far_ties]
    foreach entry $far {
        lassign $entry tie load distance
        puts "tied pins: [[$load getInst] getName]/[[$load getMTerm] getName] is [format %.1f [microns $distance]] um from [$tie getName]"
    }
    if {[llength $far]} {
        error "[llength $far] tied pins lie beyond the reach of their tie cells"
    }
}

# Register centre of lanes first to first + 7, in database units
proc lane_group_centre {first} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
        if {$lane < $first || $lane >= $first + 8} continue
        if {![[$inst getMaster] isSequential] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
        incr count
    }
    if {!$count} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Distance from a point to a macro's pin edge, the span of its signal pins, in database units
proc pin_edge_distance {macro x y} {
    set boxes {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set nearest [expr {min(max($x, $left), $right)}]
    expr {hypot($x - $nearest, $y - ($bottom + $top) / 2.0)}
}

# Signal pins copied from another layout's DEF: layer, shape and place of each
proc copy_pins {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section
    set copied 0
    foreach entry [split [string map [list "\n    - " \x01] $section] \x01] {
        if {![regexp {^\s*(\S+) \+ NET .*\+ USE (SIGNAL|CLOCK)} $entry -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
            || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> status x y]} {
            error "pin $name in $def_file has no single placed shape"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {double($x + ($x0 + $x1) / 2.0) / $units}] [expr {double($y + ($y0 + $y1) / 2.0) / $units}]] \
            -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        # place_pin leaves a pin FIRM, which the DEF writes as FIXED
        foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
            $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        }
        incr copied
    }
    set ports [llength [[ord::get_db_block] getBTerms]]
    puts "pins: $copied copied from $def_file"
    if {$copied != $ports} {
        error "$copied pins copied from $def_file, the design has $ports"
    }
}

# Metal fill over the core from a rules file written to the given path; returns the fill rules
proc draw_metal_fill {fill_rules} {
    # Fill rules: layer, GDS layer, square sizes tried largest first, space to fill, space to other shapes
    # The platform's own rules (2 by 5 um shapes, 1.0 um from other metal) leave Metal2 at 24%, under the
    # kit's global minimum of 35%, and squares with the same keep-out still leave Metal1 to Metal3 near 32%.
    # The kit takes fill squares up to 5 um, 0.42 um from drawn metal, so we keep 0.6 um from every wire and
    # pin, and metal_fill_dense_space on the layers of metal_fill_dense. TopMetal2 is left alone because it
    # belongs to the chip.
    global metal_fill_dense metal_fill_dense_space
    set fill_layers {
        Metal1    8   {5.0 3.0 2.0 1.0} 0.6 0.6
        Metal2    10  {5.0 3.0 2.0 1.0} 0.6 0.6
        Metal3    30  {5.0 3.0 2.0 1.0} 0.6 0.6
        Metal4    50  {5.0 3.0 2.0 1.0} 0.6 0.6
        Metal5    67  {5.0 3.0 2.0 1.0} 0.6 0.6
        TopMetal1 126 {10.0 5.0}        3.0 4.9
    }
    set entries {}
    foreach {layer number sizes fill_space other_space} $fill_layers {
        if {$layer in $metal_fill_dense} {
            set fill_space $metal_fill_dense_space
            set other_space $metal_fill_dense_space
        }
        set sizes [join $sizes ", "]
        lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
            "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
            $layer $number $layer $sizes $sizes $fill_space $other_space]
    }
    file mkdir [file dirname $fill_rules]
    set channel [open $fill_rules w]
    puts $channel "{\"layers\": {[join $entries ",\n"]}}"
    close $channel

    # Fill over the core, clear of the chip's wires along the block's edges
    set core [[ord::get_db_block] getCoreArea]
    density_fill -rules $fill_rules -area [list [microns [$core xMin]] [microns [$core yMin]] \
        [microns [$core xMax]] [microns [$core yMax]]]
    return $fill_layers
}
