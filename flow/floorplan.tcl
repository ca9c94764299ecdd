# Floorplan from the synthesized area, with the macro stacks, rows and pins

source flow/settings.tcl
source flow/common.tcl
source flow/check_macros.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $design
read_constraints $flow_sdc
set block [ord::get_db_block]

# Measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization and aspect, on whole rows and sites, or the outline frozen with the RTL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_master $found }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {$core_aspect * $core_height}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {[llength $frozen_core]} {
    lassign $frozen_core sites rows
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# Margins on whole rows and sites, so the rows and tracks line up with the die's origin
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Macro stacks
# Outer macros sit on the core edge. The inner macro follows a read channel further in, where the
# outer macro's read registers are placed at its pins.
foreach {wrapper stack row orientation} $macro_stacks {
    set inst [find_macro $wrapper]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    dict set macro_height $stack $row $height
    set x [expr {[string match *_west $stack] ? $core_x0 + $stack_side_gap : $core_x1 - $width - $stack_side_gap}]
    if {[string match north_* $stack]} {
        set y [expr {$core_y1 - $height}]
        if {$row eq "inner"} {
            set y [expr {$y - [dict get $macro_height $stack outer] - $read_channel}]
        }
    } else {
        set y $core_y0
        if {$row eq "inner"} {
            set y [expr {$y + [dict get $macro_height $stack outer] + $read_channel}]
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# No rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows back along the pin edges
# With macro_pin_halo set, the rows that lie between it and the halo on a macro's pin side come back over the
# macro's width, so that the first row lies nearer the pins for the SRAM ties. The corners keep the full halo.
if {$macro_pin_halo > 0} {
    set added [create_pin_edge_rows]
    puts "floorplan: $added row pieces along the pin edges, [format %.1f $macro_pin_halo] um from the macros"
}

# Side gaps beside the stacks stay free of cells, for routing
foreach {wrapper stack row orientation} $macro_stacks {
    set box [[find_macro $wrapper] getBBox]
    if {[string match *_west $stack]} {
        set x0 [dbu $core_x0]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [dbu $core_x1]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# Channel mouths
# Channel traffic turns into the corridor beside the inner macro. Soft blockages there keep global
# placement from filling that corner, while repair can still put buffers in it.
foreach {wrapper stack row orientation} $macro_stacks {
    dict set stack_boxes $stack $row [[find_macro $wrapper] getBBox]
}
dict for {stack rows} $stack_boxes {
    set inner [dict get $rows inner]
    set outer [dict get $rows outer]
    set y0 [expr {min([$inner yMin], [$outer yMin])}]
    set y1 [expr {max([$inner yMax], [$outer yMax])}]
    if {[string match *_west $stack]} {
        set x0 [$inner xMax]
        set x1 [expr {$x0 + [dbu $channel_mouth]}]
    } else {
        set x1 [$inner xMin]
        set x0 [expr {$x1 - [dbu $channel_mouth]}]
    }
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft

    # Mouth entrance
    # Wires along the inner macro's pin edge turn into the mouth at the macro's corner, and the
    # bus from the band enters it there. Lane cells packed against that corner overflowed it.
    if {[string match north_* $stack]} {
        set y1 [$inner yMin]
        set y0 [expr {$y1 - [dbu $mouth_apron]}]
    } else {
        set y0 [$inner yMax]
        set y1 [expr {$y0 + [dbu $mouth_apron]}]
    }
    if {[string match *_west $stack]} {
        set x0 [expr {$x0 - [dbu $mouth_apron]}]
    } else {
        set x1 [expr {$x1 + [dbu $mouth_apron]}]
    }
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Band and corridor between the stacks
set band_top $core_y1
set band_bottom $core_y0
set corridor_left $core_x0
set corridor_right $core_x1
foreach {wrapper stack row orientation} $macro_stacks {
    set box [[find_macro $wrapper] getBBox]
    if {[string match north_* $stack]} {
        set band_top [expr {min($band_top, [microns [$box yMin]] - $macro_halo)}]
    } else {
        set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $macro_halo)}]
    }
    if {[string match *_west $stack]} {
        set corridor_left [expr {max($corridor_left, [microns [$box xMax]] + $macro_halo)}]
    } else {
        set corridor_right [expr {min($corridor_right, [microns [$box xMin]] - $macro_halo)}]
    }
}
puts [format "floorplan: band %.1f to %.1f um, corridor %.1f to %.1f um" $band_bottom $band_top $corridor_left $corridor_right]

# Pins
# Every grade takes its pins from release 1.0's footprint, so that the chip takes any release in the same place.
# Without a footprint, clk enters at the middle of the south edge and the other ports spread over the free part
# of their edge.
set die_width [expr {$core_x1 + $margin_x}]
if {$footprint_def ne ""} {
    copy_pins $footprint_def
} else {
    place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
    foreach {edge patterns} $port_edges {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                set name [get_full_name $port]
                if {$name ne "clk"} { lappend names $name }
            }
        }
        switch $edge {
            west  { set region [format "left:%.2f-%.2f" $band_bottom $band_top] }
            east  { set region [format "right:%.2f-%.2f" $band_bottom $band_top] }
            south { set region [format "bottom:%.2f-%.2f" $corridor_left $corridor_right] }
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks
}

require_legal_macros
save_stage 1_floorplan
