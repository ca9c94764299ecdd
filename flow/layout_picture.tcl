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
set hidden {Nets/Power Nets/Ground Layers/Metal5 Layers/Via4 Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 "Instances/Physical/Fill cell"}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 800 {*}$options $::env(PICTURE)
