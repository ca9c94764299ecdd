# Macro placement rules, shared by the floorplan and its check

proc macro_faults {} {
    global macro_stacks macro_halo macro_pin_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set halo [dbu $macro_halo]
    set pin_halo [dbu [expr {$macro_pin_halo > 0 ? $macro_pin_halo : $macro_halo}]]
    set faults {}
    set boxes {}
    set pin_boxes {}

    foreach {wrapper stack row orientation} $macro_stacks {
        if {[catch {find_macro $wrapper} inst]} {
            lappend faults $inst
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ne $orientation} {
            lappend faults "$name is [$inst getOrient], the $stack stack needs $orientation"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name at ($x, $y) is off the manufacturing grid"
        }
        lappend boxes [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

        # Rows over the macro's width may come nearer its pin edge, to macro_pin_halo
        set pins_below 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pins_below [expr {[lindex [$iterm getAvgXY] 2] < [$box yCenter]}]
            break
        }
        dict set pin_boxes $name [list [$box xMin] [expr {[$box yMin] - ($pins_below ? $pin_halo : $halo)}] \
            [$box xMax] [expr {[$box yMax] + ($pins_below ? $halo : $pin_halo)}]]
    }

    foreach first $boxes {
        lassign $first name1 ax0 ay0 ax1 ay1
        foreach second $boxes {
            lassign $second name2 bx0 by0 bx1 by1
            if {[string compare $name1 $name2] >= 0} continue
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend faults "halos of $name1 and $name2 overlap"
            }
        }
        foreach row [$block getRows] {
            set area [$row getBBox]
            lassign [dict get $pin_boxes $name1] px0 py0 px1 py1
            if {[$area xMin] >= $px0 && [$area xMax] <= $px1} {
                if {[$area yMin] < $py1 && $py0 < [$area yMax]} {
                    lappend faults "row [$row getName] enters the halo of $name1"
                    break
                }
                continue
            }
            if {[$area xMin] < $ax1 && $ax0 < [$area xMax] && [$area yMin] < $ay1 && $ay0 < [$area yMax]} {
                lappend faults "row [$row getName] enters the halo of $name1"
                break
            }
        }
    }
    return $faults
}

proc require_legal_macros {} {
    set faults [macro_faults]
    foreach fault $faults { puts "macro: $fault" }
    if {[llength $faults]} {
        error "illegal macro placement: [llength $faults] faults"
    }
}
