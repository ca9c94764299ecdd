# Picture of the placed design, run by openroad with its own viewer

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/6_placed.def

# Cells and macros under the TopMetal1 straps, without signal nets or lower layers
set hidden {Nets/Signal Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 800 {*}$options $::env(PICTURE)
