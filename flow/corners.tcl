# Technology, cells and SRAM views at the slow and fast corners, for the stages from the clock tree on

define_corners {*}[dict keys $timing_corners]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}

dict for {corner views} $timing_corners {
    read_liberty -corner $corner $platform_dir/lib/[dict get $views cells]
    foreach master $sram_masters {
        read_liberty -corner $corner $platform_dir/lib/${master}_[dict get $views srams].lib
    }
}
