# Setup repair against the crosstalk bound on the routed wires, sourced by the routing stage

# Slow rules
# The crosstalk check times setup on the slow view's parasitics, extracted with the sign-off's capacitance
# scaling of 1.12, and counts every coupling capacitance twice. The repair sees the same.
set crosstalk_rules $reports/rcx_slow_crosstalk.rules
set nominal [open $platform_dir/rcx_patterns.rules]
set scaled [open $crosstalk_rules w]
set table ""
while {[gets $nominal line] >= 0} {
    if {[lindex $line 0] eq "Metal"} {
        set table [lindex $line 2]
    } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lassign $line distance coupling fringe resistance
        set line [list $distance [expr {$coupling * 1.12}] [expr {$fringe * 1.12}] $resistance]
    }
    puts $scaled $line
}
close $nominal
close $scaled

set crosstalk_spef $reports/route_crosstalk.spef
extract_parasitics -ext_model_file $crosstalk_rules
write_spef $crosstalk_spef
read_spef -coupling_reduction_factor 2 $crosstalk_spef
report_corner_slacks

# Repair
# The metal fill, laid later, adds about 6% to the wire capacitance and up to 0.25 ns to a path under the
# bound, so the repair keeps a margin for it.
set crosstalk_setup_margin 0.45
set block [ord::get_db_block]
set before [net_signatures]
global_route -start_incremental

# Each buffer and inverter on a path within the margin first takes the next size up, the reset
# distribution's too. The repair alone leaves weak repeaters on long runs whose slack is lost only to
# the fill, and it may not resize the reset distribution.
set next_size {
    sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}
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
detailed_placement
repair_timing -setup -setup_margin $crosstalk_setup_margin
detailed_placement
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
global_route -end_incremental
detailed_route {*}$route_layers -output_drc $reports/drc_route_crosstalk.rpt -verbose 1
file delete $crosstalk_spef
