# Spare cell modules, placed before legalization and fixed after it

set block [ord::get_db_block]
set db [ord::get_db]
set tie_fanout 8

proc spare_cells_of {module} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${module}_*" [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# One module: its cells in two rows around (x, y), inputs tied, outputs left open
# An asynchronous pin held inactive gets a tie cell of its own, placed just before its cell in the row.
proc create_spare_module {module x y} {
    global spare_module spare_tie_low spare_tie_high spare_high_pins held_pins tie_fanout block db
    set row_height [dbu 3.78]
    set cells {}
    set low_pins {}
    set high_pins {}
    set counts {}
    foreach {kind master_name} $spare_module {
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${module}_${kind}_$index]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }

    # Ties within the library's fanout limit, one for each held pin
    set units [lmap inst $cells {list $inst}]
    foreach {level master_name pins} [list low $spare_tie_low $low_pins high $spare_tie_high $high_pins] {
        set groups {}
        set shared {}
        foreach iterm $pins {
            if {[dict exists $held_pins [[$iterm getMTerm] getName]]} {
                lappend groups [list $iterm]
            } else {
                lappend shared $iterm
            }
        }
        for {set first 0} {$first < [llength $shared]} {incr first $tie_fanout} {
            lappend groups [lrange $shared $first [expr {$first + $tie_fanout - 1}]]
        }
        set index 0
        foreach group $groups {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] ${module}_tie${level}_$index]
            set net [odb::dbNet_create $block ${module}_${level}_$index]
            [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            if {[llength $group] == 1 && [dict exists $held_pins [[[lindex $group 0] getMTerm] getName]]} {
                set owner [lsearch -index 0 $units [[lindex $group 0] getInst]]
                lset units $owner [linsert [lindex $units $owner] 0 $tie]
            } else {
                lappend units [list $tie]
            }
            incr index
        }
    }

    # Two rows of about equal width, centred on (x, y)
    set width 0
    foreach unit $units {
        foreach inst $unit { incr width [[$inst getMaster] getWidth] }
    }
    set left [expr {round($x - $width / 4.0)}]
    set cursor $left
    set bottom [expr {round($y - $row_height)}]
    foreach unit $units {
        if {$cursor - $left > $width / 2.0 && $bottom < round($y)} {
            set cursor $left
            set bottom [expr {round($y)}]
        }
        foreach inst $unit {
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus PLACED
            incr cursor [[$inst getMaster] getWidth]
        }
    }
}

# A point where a module fits: inside a row that is wide enough, with another row above it
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_site {x y} {
    global spare_rows spare_row_width spare_row_offset
    set half_width [dbu [expr {$spare_row_width / 2}]]
    set fits 0
    foreach row $spare_rows {
        lassign $row x0 y0 x1 y1
        if {$x - $half_width >= $x0 && $x + $half_width <= $x1 && abs($y - $y0) <= [dbu $spare_row_offset]} { incr fits }
    }
    expr {$fits >= 1}
}

# Registers and their distance to the nearest module
proc uncovered_registers {reach} {
    global spare_centers
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
        lassign [inst_center $inst] x y
        set nearest inf
        foreach center $spare_centers {
            lassign $center cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} { lappend far [list $inst $x $y $nearest] }
    }
    return $far
}

# Grid over the core
set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set lines [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set spare_centers {}
set modules 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
        if {![spare_site $x $y]} continue
        create_spare_module spare_$modules $x $y
        lappend spare_centers [list $x $y]
        incr modules
    }
}
set grid_modules $modules

# Modules for registers that the grid leaves too far
set reach [dbu [expr {$spare_reach - $spare_margin}]]
while {[llength [set far [uncovered_registers $reach]]]} {
    lassign [lindex [lsort -real -index 1 $far] 0] inst x y
    set box [$inst getBBox]
    set target [list $x [$box yMin]]
    foreach offset {0 -40 40 -80 80 -120 120} {
        set candidate [list [expr {$x + [dbu $offset]}] [$box yMin]]
        if {[spare_site {*}$candidate]} { set target $candidate; break }
    }
    create_spare_module spare_$modules {*}$target
    lappend spare_centers $target
    incr modules
}
puts "spares: $modules modules, $grid_modules on a grid of $columns by $lines at [format %.1f [microns $step_x]] by [format %.1f [microns $step_y]] um"

# After legalization: every spare fixed (FIRM, which the DEF writes as FIXED) and untouchable, and every
# register within reach of a module
proc fix_spare_modules {modules report} {
    global spare_centers spare_reach
    set spare_centers {}
    set spread 0.0
    set cells 0
    for {set module 0} {$module < $modules} {incr module} {
        set members [spare_cells_of spare_$module]
        set x 0.0
        set y 0.0
        foreach inst $members {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            lassign [inst_center $inst] cx cy
            set x [expr {$x + $cx / [llength $members]}]
            set y [expr {$y + $cy / [llength $members]}]
        }
        foreach inst $members {
            lassign [inst_center $inst] cx cy
            set spread [expr {max($spread, hypot($cx - $x, $cy - $y))}]
        }
        lappend spare_centers [list $x $y]
        incr cells [llength $members]
    }
    set far [uncovered_registers [dbu $spare_reach]]
    set worst 0.0
    foreach register [uncovered_registers 0] {
        set worst [expr {max($worst, [lindex $register 3])}]
    }
    set handle [open $report w]
    puts $handle "spares: $modules modules, $cells cells, largest cell distance from its module centre [format %.1f [microns $spread]] um"
    puts $handle "spares: farthest register [format %.1f [microns $worst]] um from a module centre, reach $spare_reach um"
    close $handle
    puts [read [set handle [open $report]]]
    close $handle
    if {[llength $far]} {
        error "[llength $far] registers lie further than $spare_reach um from a spare module, such as [[lindex $far 0 0] getName]"
    }
}
