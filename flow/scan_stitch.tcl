# Scan chains stitched by location

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 4_global_place
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[set net [$q getNet]] eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[center $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

# Each chain takes one strip of the die, runs north up its west half and comes back south down its
# east half, so both of its ends lie near the scan pins on the south edge.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    if {[string match $scan_skip [[lindex $order end 0] getName]]} {
        error "scan chain $chain ends on a synchronizer stage"
    }

    # scan_out is tied low in the netlist until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
    lappend lengths [llength $order]
}
puts "scan: $scan_chains chains of [join $lengths {, }] flops"

# Ties left without a load
# Synthesis ties scan_out low through a buffer a port, so taking the buffers off leaves their tie cell driving
# nothing.
set unloaded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $tie_high_cell $tie_low_cell]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} { lappend unloaded $inst }
}
foreach inst $unloaded {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    puts "scan: tie cell [$inst getName] without a load taken out"
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
}

save_stage 5_scan_chains
