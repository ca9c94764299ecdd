# Setup and hold repair against the crosstalk bound on the routed wires, sourced by the routing stage

# Rules of each corner
# The crosstalk check times on the hand-off views' parasitics, extracted with the sign-off's capacitance
# scaling of 1.12 at the slow corner and 0.88 at the fast one. The repair reads the same, with every
# coupling counted twice on the late side and at zero on the early side, as the check does.
proc scaled_rules {file scale} {
    global platform_dir
    set nominal [open $platform_dir/rcx_patterns.rules]
    set scaled [open $file w]
    set table ""
    while {[gets $nominal line] >= 0} {
        if {[lindex $line 0] eq "Metal"} {
            set table [lindex $line 2]
        } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe resistance
            set line [list $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $scaled $line
    }
    close $nominal
    close $scaled
}

set crosstalk_spefs {}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set rules $reports/rcx_${corner}_crosstalk.rules
    scaled_rules $rules $scale
    set spef $reports/route_crosstalk_$corner.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    lappend crosstalk_spefs $spef
}
foreach {corner} {slow fast} spef $crosstalk_spefs {
    read_spef -corner $corner -max -coupling_reduction_factor 2 $spef
    read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
}
report_corner_slacks

# Repair
# The metal fill, laid later, adds about 6% to the wire capacitance and up to 0.25 ns to a path under the
# bound, so the repair keeps a margin for it.
set crosstalk_setup_margin 0.45
# The noise pass after the hold repair and the routing after it take up to 0.05 ns of hold back, so the
# hold repair keeps 0.07 ns.
set crosstalk_hold_margin 0.07
set block [ord::get_db_block]
set before [net_signatures]
global_route -start_incremental

# Each buffer and inverter on a path within the margin first takes the next size up, the reset
# distribution's too. The repair alone leaves weak repeaters on long runs whose slack is lost only to
# the fill, and it may not resize the reset distribution.
set upsized {}
foreach path_end [find_timing_paths -path_delay max -slack_max $crosstalk_setup_margin -group_path_count 5000 \
        -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {get_property $pin instance} cell] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [string match spare_* [$inst getName]] || [dict exists $upsized [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $next_size $master]} continue
        dict set upsized [$inst getName] [dict get $next_size $master]
    }
}
dict for {name size} $upsized {
    set kept [[$block findInst $name] isDoNotTouch]
    [$block findInst $name] setDoNotTouch 0
    replace_cell [get_cells $name] $size
    [$block findInst $name] setDoNotTouch $kept
}
puts "crosstalk repair: [dict size $upsized] buffers and inverters on paths within $crosstalk_setup_margin ns sized up"

# Repeaters whose holding resistance times their extracted load still exceeds the noise time constant of
# the global routing stage take the next size up as well
set noise_sized [size_against_noise [holding_resistance]]
puts "crosstalk repair: $noise_sized repeaters sized up against noise"
detailed_placement
repair_timing -setup -setup_margin $crosstalk_setup_margin

# Hold with the capture clock slowed by its neighbours and the data not, at both corners
repair_timing -hold -hold_margin $crosstalk_hold_margin
repair_noise_after_hold [holding_resistance]
detailed_placement
place_ties_near
check_placement -verbose
report_corner_slacks

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
dict for {name signature} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
}
puts "crosstalk repair: $touched nets to route again"
end_incremental_route "crosstalk repair" $reports/congestion_crosstalk.rpt
detailed_route {*}$route_layers -output_drc $reports/drc_route_crosstalk.rpt -verbose 1
file delete {*}$crosstalk_spefs
