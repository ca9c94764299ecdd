# Picture of the routed design, run by openroad with its own viewer

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/final/$design.def

# Cells, macros and signal routing on Metal1 to Metal4, without the supply grid or the fill cells.
# Metal5 runs over the whole die and would hide the rest.
set hidden {Nets/Power Nets/Ground Layers/Metal5 Layers/Via4 Layers/TopMetal1 Layers/TopVia1 Layers/TopVia2 "Instances/Physical/Fill cell"}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }

# Spare modules, marked by a square on TopMetal2 at each module's flop. The squares exist only in this
# session, and TopMetal2 holds nothing else.
set block [ord::get_db_block]
set marker_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set half [expr {12 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_0 [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $marker_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

save_image -width 800 {*}$options $::env(PICTURE)
