# Technology, cells and SRAM views at the slow corner

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}

read_liberty $cell_lib
foreach master $sram_masters {
    read_liberty $platform_dir/lib/${master}_$sram_corner.lib
}
