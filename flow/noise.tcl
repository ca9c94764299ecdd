# Noise limits of the repairs, read by the global routing and routing stages

# A driver whose holding resistance times its load exceeds this, in ns, is made stronger
set noise_time_constant 0.12

# Holding resistance of each cell output at the slow corner, in kohm, from the noise tables: the higher
# level's, with the output a third of the supply from its rail
proc holding_resistance {} {
    set holding {}
    set channel [open flow/noise/holding.tsv]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] corner cell pin level excursion resistance
        if {$corner ne "slow" || ![string is double -strict $excursion] || abs($excursion - 0.35) > 1e-6} continue
        set key $cell/$pin
        if {![dict exists $holding $key] || [dict get $holding $key] < $resistance} { dict set holding $key $resistance }
    }
    close $channel
    if {![dict size $holding]} { error "flow/noise/holding.tsv gives no slow-corner resistance" }
    return $holding
}
