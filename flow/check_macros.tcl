# Macro placement rules, shared by the floorplan and its check

proc macro_faults {} {
    global macro_stacks macro_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set halo [dbu $macro_halo]
    set faults {}
    set boxes {}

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
