# Metal fill, Metal1 to TopMetal1, on the layout after its last routing change

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 11_eco

set fill_layers [draw_metal_fill $build_dir/reports/metal_fill.json]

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
