# Tied SRAM inputs beside their pins, on the built clock tree

# The repair gave each tied SRAM input a tie cell that legalization put up to 50 um away. Here the tied inputs
# of each macro go onto tie cells of their own, kept from the later repairs, within sram_tie_reach um of their
# pins. Pins at one level within sram_tie_span um of each other along the edge share a tie, up to
# sram_tie_fanout pins, where one site reaches them all. This runs on the built tree, because the tree builder
# moves every register's clock by up to 0.3 ns for any change of the placement it is given.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_masters [list 0 [$db findMaster $tie_low_cell] 1 [$db findMaster $tie_high_cell]]

# The row pieces along the pin edges come back, empty
if {$macro_pin_halo > 0} {
    create_pin_edge_rows
}
set rows [row_segments]

# Site whose tie output lies nearest the furthest of the loads and within reach of every one, in the row's
# orientation or mirrored, clear of the intervals in blocked (row to intervals) and at or right of after (row
# to x); {distance x y orient}, or {} where none is within reach
proc edge_tie_site {tie loads rows reach blocked after} {
    set reach [dbu $reach]
    set master [$tie getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set output [[$tie getFirstOutput] getMTerm]
    set offset_x [[$output getBBox] xCenter]
    set offset_y [[$output getBBox] yCenter]
    set pin_y [[[lindex $loads 0] getBBox] yCenter]
    set best {}
    dict for {y segments} $rows {
        if {abs($y - $pin_y) > $reach + $height} continue
        set intervals [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
        foreach segment $segments {
            lassign $segment left right orient site
            set tie_y [expr {$y + ($orient eq "MX" ? $height - $offset_y : $offset_y)}]
            foreach mirror {0 1} {
                set output_x [expr {$mirror ? $width - $offset_x : $offset_x}]
                set low [expr {max($left, [dict exists $after $y] ? [dict get $after $y] : $left)}]
                set high [expr {$right - $width}]
                foreach load $loads {
                    set box [$load getBBox]
                    set budget [expr {$reach - abs($tie_y - [$box yCenter])}]
                    set low [expr {max($low, [$box xCenter] - $output_x - $budget)}]
                    set high [expr {min($high, [$box xCenter] - $output_x + $budget)}]
                }
                for {set x [expr {$left + (($low - $left + $site - 1) / $site) * $site}]} {$x <= $high} {incr x $site} {
                    set free 1
                    foreach interval $intervals {
                        lassign $interval start end
                        if {$start < $x + $width && $x < $end} { set free 0; break }
                    }
                    if {!$free} continue
                    set distance 0
                    foreach load $loads {
                        set box [$load getBBox]
                        set distance [expr {max($distance, abs($x + $output_x - [$box xCenter]) + abs($tie_y - [$box yCenter]))}]
                    }
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y [expr {$mirror ? ($orient eq "MX" ? "R180" : "MY") : $orient}]]
                    }
                }
            }
        }
    }
    return $best
}

# Sites held
# Blockages and held cells are never taken. Registers and the tree's own cells are left alone where a site
# clear of them is within reach, then the registers alone, and otherwise legalization moves them aside.
set held_boxes {}
set clock_boxes {}
set register_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend held_boxes [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set output [$inst getFirstOutput]
    set clock [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend held_boxes [$inst getBBox]
    } elseif {$clock} {
        lappend clock_boxes [$inst getBBox]
    } elseif {[[$inst getMaster] isSequential]} {
        lappend register_boxes [$inst getBBox]
    }
}
set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
set fixed {}
set blocked {}
set crowded {}
foreach {kind boxes} [list held $held_boxes clock $clock_boxes register $register_boxes] {
    foreach box $boxes {
        set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $row_height) * $row_height}]
        for {} {$y < [$box yMax]} {incr y $row_height} {
            set interval [list [$box xMin] [$box xMax]]
            dict lappend crowded $y $interval
            if {$kind ne "register"} { dict lappend blocked $y $interval }
            if {$kind eq "held"} { dict lappend fixed $y $interval }
        }
    }
}

set sram_ties {}
set old_ties {}
set index 0
set probes {}
dict for {level master} $tie_masters {
    dict set probes $level [odb::dbInst_create $block $master tie_sram_probe_$level]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set position [lsearch -exact $tie_masters [[$driver getInst] getMaster]]
        if {$position < 0} continue
        lassign [$iterm getAvgXY] found x y
        lappend tied [list $x $y [lindex $tie_masters [expr {$position - 1}]] $iterm]
        dict set old_ties [[$driver getInst] getName] [$driver getInst]
    }

    # Groups along the edge
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 0 $tied] {
        lassign $entry x y level iterm
        lassign [lindex $group 0] first_x first_y first_level
        if {[llength $group] && ([llength $group] >= $sram_tie_fanout || $level != $first_level
                || $x - $first_x > [dbu $sram_tie_span]
                || [tie_site [dict get $probes $level] [concat [lmap member $group {lindex $member 3}] $iterm] \
                    {} $rows $sram_tie_reach] eq "")} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }

    # Along the edge from left to right, each tie at the free site nearest its pins, right of the last one.
    # A group that finds no site within reach splits into pins of their own.
    set after {}
    while {[llength $groups]} {
        set groups [lassign $groups group]
        set loads [lmap entry $group {lindex $entry 3}]
        set site {}
        foreach taken [list $crowded $blocked $fixed] {
            if {[set site [edge_tie_site [dict get $probes [lindex $group 0 2]] $loads $rows $sram_tie_reach $taken \
                    $after]] ne ""} break
        }
        if {$site eq "" && [llength $group] > 1} {
            set groups [concat [lmap entry $group {list $entry}] $groups]
            continue
        }
        set level [lindex $group 0 2]
        set tie [odb::dbInst_create $block [dict get $tie_masters $level] tie_sram_$index]
        set net [odb::dbNet_create $block sram_tied_$index]
        [$tie getFirstOutput] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        if {$site eq ""} {
            $tie setLocation [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}] [lindex $group 0 1]
            $tie setPlacementStatus PLACED
        } else {
            lassign $site distance x y orient
            $tie setOrient $orient
            $tie setLocation $x $y
            $tie setPlacementStatus FIRM
            dict set after $y [expr {$x + [[$tie getMaster] getWidth]}]
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        lappend sram_ties $tie
        incr index
    }
}
dict for {level probe} $probes {
    odb::dbInst_destroy $probe
}

# The repair's ties left without loads
set removed 0
dict for {name tie} $old_ties {
    set net [[$tie getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
set shared 0
foreach tie $sram_ties {
    if {[llength [[[$tie getFirstOutput] getNet] getITerms]] > 2} { incr shared }
}
puts "tied SRAM inputs: [llength $sram_ties] tie cells of their own, $shared of them shared, $removed of the repair's removed"

detailed_placement
place_ties_near
foreach tie $sram_ties {
    $tie setPlacementStatus FIRM
}

# The row pieces along the pin edges keep the cells they hold now, the ties and any register's tie, and take
# no more, so that the repairs after the tree place their cells where they did without them
if {$macro_pin_halo > 0} {
    set pieces {}
    foreach row [$block getRows] {
        if {[string match ROW_PIN_* [$row getName]]} { lappend pieces [$row getBBox] }
    }
    set taken_in {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set cell_box [$inst getBBox]
        foreach box $pieces {
            if {[$cell_box yMin] < [$box yMax] && [$box yMin] < [$cell_box yMax] &&
                [$cell_box xMin] < [$box xMax] && [$box xMin] < [$cell_box xMax]} {
                dict lappend taken_in $box [list [$cell_box xMin] [$cell_box xMax]]
            }
        }
    }
    foreach box $pieces {
        set cursor [$box xMin]
        set taken [expr {[dict exists $taken_in $box] ? [dict get $taken_in $box] : {}}]
        foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
            lassign $interval start end
            if {$start > $cursor} {
                odb::dbBlockage_create $block $cursor [$box yMin] $start [$box yMax]
            }
            set cursor [expr {max($cursor, $end)}]
        }
    }
}
