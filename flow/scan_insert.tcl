# Scan twins for every flop but the reset synchronizer's

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have more pins, so each flop is rebuilt under its own name with the same connections.
proc replace_master {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

# Flops to scan twins
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    if {[string match $scan_skip [$inst getName]]} {
        lappend skipped [$inst getName]
        continue
    }
    set twin [replace_master $inst [$db findMaster [dict get $scan_twins $master]]]
    [$twin findITerm SCE] connect $scan_enable
    # Until the chains are stitched, the scan input follows D, so the flop loads the same value in either mode.
    [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
    incr swapped
}

# Flops that synthesis already mapped to a scan cell, with its enable tied off
set already 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr already
    }
}

# Clock gates open while the chains shift, inferred ones included
# In capture the functional enables stay in force, so the enable logic is observed by the chains.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates
    }
}

puts "scan: $swapped flops swapped, $already scan cells enabled, $gates clock gates tied to scan_en"
puts "scan: left out [join $skipped {, }]"
if {$swapped == 0} {
    error "no flop was swapped for a scan twin"
}

save_stage 2_scan
