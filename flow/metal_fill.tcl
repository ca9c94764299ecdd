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

# Density windows
# Every 800 um window of Metal1 to Metal5 must hold 25% or more, drawn metal and fill together, as the kit's
# density deck places the windows. They are measured on a GDS merged from this database as the final one is.
set reports $build_dir/reports
set windows_gds $reports/metal_fill.gds
write_def $reports/metal_fill.def
exec $::env(LAYOUT_PYTHON) flow/gds_merge.py $reports/metal_fill.def $windows_gds $platform_dir >@ stdout 2>@ stderr
set status [catch {exec $::env(LAYOUT_PYTHON) flow/metal_windows.py $windows_gds --jobs $::env(THREADS) \
    --report $reports/windows_metal_fill.tsv --check 2>@ stderr} result]
puts $result
file delete $windows_gds $reports/metal_fill.def
if {$status} { error "metal fill: a density window is under 25%, see $reports/windows_metal_fill.tsv" }

save_stage 11_metal_fill
