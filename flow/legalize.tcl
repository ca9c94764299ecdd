# Electrical repair and legal placement

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 5_scan_chains

set_routing_layers -signal [join $signal_layers -]

# Every port meets a buffer of its own, never the registers or gates behind it directly
buffer_ports -inputs -outputs

# Tied asynchronous pins
# Synthesis holds the asynchronous pins of registers without a reset by one tie cell, whose net placement has
# buffered across the block. A glitch anywhere on it clears registers at any time, so each such pin gets a
# tie cell of its own beside it instead, and the buffers that carried the old net go. Tie cells and nets
# are kept from every later repair.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_roles {}

proc cell_role {master} {
    global cell_roles
    set name [$master getName]
    if {![dict exists $cell_roles $name]} {
        set role other
        set cell [get_lib_cells -quiet */$name]
        if {[llength $cell] && ![$master isBlock]} {
            if {[get_property $cell is_buffer]} {
                set role buffer
            } elseif {[get_property $cell is_inverter]} {
                set role inverter
            } else {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "OUTPUT"} continue
                    set function [get_property [get_lib_pins */$name/[$mterm getName]] function]
                    if {$function in {0 1}} { set role [list tie $function] }
                }
            }
        }
        dict set cell_roles $name $role
    }
    dict get $cell_roles $name
}

# The constant on a net, followed back through buffers and inverters, and the cells that carry it
proc tie_level {net} {
    set carriers {}
    set inverted 0
    while {[llength $carriers] < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set role [cell_role [$inst getMaster]]
        if {[lindex $role 0] eq "tie"} {
            return [list [expr {[lindex $role 1] ^ $inverted}] [lappend carriers $inst]]
        }
        if {$role eq "other"} { return {} }
        if {$role eq "inverter"} { set inverted [expr {!$inverted}] }
        lappend carriers $inst
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return {} }
    }
    return {}
}

set held {}
set carriers {}
foreach inst [$block getInsts] {
    foreach {pin inactive} $held_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [tie_level [$iterm getNet]] level chain
        if {$level eq ""} continue
        if {$level != $inactive} {
            error "[$inst getName]/$pin is held asserted by [[lindex $chain end] getName]"
        }
        lappend held $iterm $level
        foreach carrier $chain { dict set carriers [$carrier getName] $carrier }
    }
}

set index 0
foreach {iterm level} $held {
    set master [$db findMaster [expr {$level ? $tie_high_cell : $tie_low_cell}]]
    set tie [odb::dbInst_create $block $master tie_held_$index]
    set net [odb::dbNet_create $block held_$index]
    foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} { $output connect $net }
    }
    $iterm disconnect
    $iterm connect $net
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    $tie setOrient [$inst getOrient]
    $tie setLocation [expr {$x - [$master getWidth]}] [lindex [$inst getLocation] 1]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr index
}

# Data pins behind the same buffers, such as a synchronizer's constant input, get tie cells of their own too,
# left to the repairs as any data pin's tie, so that the old net goes whole
set loose {}
dict for {name carrier} $carriers {
    if {[lindex [cell_role [$carrier getMaster]] 0] eq "tie"} continue
    foreach output [$carrier getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $carriers [[$load getInst] getName]]} { lappend loose $load }
        }
    }
}
foreach iterm $loose {
    set level [lindex [tie_level [$iterm getNet]] 0]
    set master [$db findMaster [expr {$level ? $tie_high_cell : $tie_low_cell}]]
    set tie [odb::dbInst_create $block $master tie_data_$index]
    set net [odb::dbNet_create $block data_$index]
    foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} { $output connect $net }
    }
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    $tie setLocation [expr {$x - [$master getWidth]}] [lindex [[$iterm getInst] getLocation] 1]
    $tie setPlacementStatus PLACED
    incr index
}

# Old carriers without loads, from the registers back to the tie cells
set removed 0
set found 1
while {$found} {
    set found 0
    dict for {name inst} $carriers {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output ne "" && $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
        dict unset carriers $name
        incr removed
        set found 1
    }
}
puts "tied pins: [expr {[llength $held] / 2}] asynchronous pins and [llength $loose] data pins on tie cells of their own,\
    $removed cells of the old tie nets removed"

estimate_parasitics -placement
repair_design

# Spare cells among the placed logic, fixed where legalization puts them
source flow/spare_cells.tcl
detailed_placement

# Tie cells beyond reach
# Where the rows beside a register are crowded, legalization can push its tie cell away.
place_ties_near

# Tie cells are held where they stand, and each later stage brings a tie back beside its register where a
# repair has moved the register away. The registers stay free: held as well, they kept the clock tree
# stage's repair from closing the recovery checks of the reset tree.
foreach {iterm level} $held {
    [[[$iterm getNet] getFirstOutput] getInst] setPlacementStatus FIRM
}
file mkdir $build_dir/reports
fix_spare_modules $modules $build_dir/reports/spares_6_placed.txt
check_placement -verbose

# Supplies of the buffers that repair added
global_connect
require_connected_supplies

save_stage 6_placed
