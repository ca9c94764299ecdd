# Metal fill, Metal1 to TopMetal1, on the layout after its last routing change

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 11_eco

# Fill rules: layer, GDS layer, square sizes tried largest first, space to fill, space to other shapes
# The platform's own rules (2 by 5 um shapes, 1.0 um from other metal) leave Metal2 at 24%, under the
# kit's global minimum of 35%, and squares with the same keep-out still leave Metal1 to Metal3 near 32%.
# The kit takes fill squares up to 5 um, 0.42 um from drawn metal, so we keep 0.6 um from every wire and
# pin. TopMetal2 is left alone because it belongs to the chip.
set fill_layers {
    Metal1    8   {5.0 3.0 2.0 1.0} 0.6 0.6
    Metal2    10  {5.0 3.0 2.0 1.0} 0.6 0.6
    Metal3    30  {5.0 3.0 2.0 1.0} 0.6 0.6
    Metal4    50  {5.0 3.0 2.0 1.0} 0.6 0.6
    Metal5    67  {5.0 3.0 2.0 1.0} 0.6 0.6
    TopMetal1 126 {10.0 5.0}        3.0 4.9
}
set entries {}
foreach {layer number sizes fill_space other_space} $fill_layers {
    set sizes [join $sizes ", "]
    lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
        "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $number $layer $sizes $sizes $fill_space $other_space]
}
set fill_rules $build_dir/reports/metal_fill.json
file mkdir [file dirname $fill_rules]
set channel [open $fill_rules w]
puts $channel "{\"layers\": {[join $entries ",\n"]}}"
close $channel

# Fill over the core, clear of the chip's wires along the block's edges
set core [[ord::get_db_block] getCoreArea]
density_fill -rules $fill_rules -area [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]

# Fill area by layer
set die [[ord::get_db_block] getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set areas {}
foreach fill [[ord::get_db_block] getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    if {![dict exists $areas $layer]} {
        dict set areas $layer 0.0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + [microns [$box dx]] * [microns [$box dy]]}]
}
foreach {layer number sizes fill_space other_space} $fill_layers {
    if {![dict exists $areas $layer]} {
        error "density_fill drew nothing on $layer"
    }
    puts [format "metal fill: %-9s %9.0f um2, %5.2f%% of the die" $layer [dict get $areas $layer] \
        [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}

save_stage 11_metal_fill
