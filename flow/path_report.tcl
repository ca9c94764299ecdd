# Worst path of each group on the final layout at one corner, and the standard-cell density

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set side [dict get {slow max fast min} $corner]
set reports $build_dir/reports
file mkdir $reports

# This corner's libraries alone, as in the hand-off views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
set libraries [dict get $timing_corners $corner]
read_liberty $platform_dir/lib/[dict get $libraries cells]
foreach master $sram_masters {
    read_liberty $platform_dir/lib/${master}_[dict get $libraries srams].lib
}
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# Functional mode as sign-off times it, on the corner's hand-off parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build_dir/views/${design}_$corner.spef

# Endpoints and startpoints by kind
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
proc off_macros {pins} {
    global macros
    set kept {}
    foreach pin $pins {
        if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} { lappend kept $pin }
    }
    return $kept
}
set register_clocks [off_macros [all_registers -clock_pins]]
set clears [all_registers -async_pins]
set clear_names {}
foreach pin $clears { dict set clear_names [get_full_name $pin] 1 }
set register_data [lmap pin [off_macros [all_registers -data_pins]] {
    if {[dict exists $clear_names [get_full_name $pin]]} continue
    set pin
}]
set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "rst_n"} continue
    set port
}]
set sram_inputs {}
foreach name [dict keys $macros] {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni $sram_clock_pin_names} {
            lappend sram_inputs $pin
        }
    }
}

# The SRAMs' BIST enable pins, and the functional enables reached through the clear pins of the registers that
# drive them, which the constraints time for the BIST switch
set bist_enables [get_pins *.u_macro/A_BIST_EN]
set functional_enables [get_pins *.u_macro/A_MEN]
set enable_clears [get_pins -of_objects [get_fanin -to $functional_enables -startpoints_only -only_cells -flat] \
    -filter "lib_pin_name == RESET_B"]

set groups [list \
    "register to register" [list -from $register_clocks -to $register_data] \
    "input to register" [list -from $inputs -to $register_data] \
    "register to output" [list -from $register_clocks -to [all_outputs]] \
    "into the SRAMs" [list -to $sram_inputs] \
    "out of the SRAMs" [list -from [sram_clock_pins]] \
    "reset release (recovery, removal)" [list -to $clears] \
    "BIST switch, to A_BIST_EN" [list -to $bist_enables] \
    "enable clear, through the clear pins to A_MEN" [list -through $enable_clears -to $functional_enables] \
]

# A register by its instance, a macro by its pin, a port by its own name
proc place_of {pin} {
    global macros
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macros $inst]} {
        return [get_full_name $pin]
    }
    return $inst
}

# Table in reStructuredText's simple form
proc simple_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule
    join $lines "\n"
}

# Worst path of each group
set rows {}
foreach {group options} $groups {
    set path_ends [find_timing_paths -path_delay $side {*}$options -sort_by_slack]
    if {![llength $path_ends]} {
        error "$group: no path at the $corner corner"
    }
    set path_end [lindex $path_ends 0]
    lappend rows [list $group [place_of [get_property $path_end startpoint]] \
        [place_of [get_property $path_end endpoint]] [format %+.3f [get_property $path_end slack]]]
}
set check [dict get {max setup min hold} $side]
set output [list "Worst $check path of each group, $corner corner, functional mode" "" \
    [simple_table [list Group Start End "Slack (ns)"] $rows]]
lappend output "" [format "Worst %s slack over every path: %+.3f ns" $check [worst_slack -$side]]

# Utilization and standard-cell density, from the slow session
if {$corner eq "slow"} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
        } elseif {[[$inst getMaster] getName] ni $fill_cells} {
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Standard-cell area inside a box, cells cut at its edges
    proc cell_area {cells left bottom right top} {
        set area 0.0
        foreach cell $cells {
            lassign $cell x0 y0 x1 y1
            set width [expr {min($x1, $right) - max($x0, $left)}]
            set height [expr {min($y1, $top) - max($y0, $bottom)}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area + [microns $width] * [microns $height]}]
            }
        }
        return $area
    }
    set cell_total [cell_area $cells [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

    # The corridor runs between the west and east stacks over the core's height. The band runs between the
    # inner macros on each side of it, so the two share no area.
    set edges {}
    foreach {wrapper stack row orientation} $macro_stacks {
        set box [[find_macro $wrapper] getBBox]
        dict set edges $wrapper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set corridor_left [tcl::mathfunc::max {*}[lmap {wrapper stack row orientation} $macro_stacks {
        expr {[string match *_west $stack] ? [lindex [dict get $edges $wrapper] 2] : 0}}]]
    set corridor_right [tcl::mathfunc::min {*}[lmap {wrapper stack row orientation} $macro_stacks {
        expr {[string match *_east $stack] ? [lindex [dict get $edges $wrapper] 0] : [$core xMax]}}]]
    set inner {}
    foreach {wrapper stack row orientation} $macro_stacks {
        if {$row eq "inner"} { dict set inner $stack [dict get $edges $wrapper] }
    }
    set areas [list \
        "band, west of the corridor" [list [$core xMin] [lindex [dict get $inner south_west] 3] \
            $corridor_left [lindex [dict get $inner north_west] 1]] \
        "band, east of the corridor" [list $corridor_right [lindex [dict get $inner south_east] 3] \
            [$core xMax] [lindex [dict get $inner north_east] 1]] \
        "corridor" [list $corridor_left [$core yMin] $corridor_right [$core yMax]] \
    ]

    set density_rows {}
    foreach {name box} $areas {
        lassign $box left bottom right top
        set area [expr {[microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
        set used [cell_area $cells {*}$box]
        lappend density_rows [list $name \
            [format "%.1f to %.1f" [microns $left] [microns $right]] [format "%.1f to %.1f" [microns $bottom] [microns $top]] \
            [format %.0f $used] [format %.1f%% [expr {100 * $used / $area}]]]
    }
    lappend density_rows [list "core less the macros" \
        [format "%.1f to %.1f" [microns [$core xMin]] [microns [$core xMax]]] \
        [format "%.1f to %.1f" [microns [$core yMin]] [microns [$core yMax]]] \
        [format %.0f $cell_total] [format %.1f%% [expr {100 * $cell_total / ($core_area - $macro_area)}]]]

    lappend output "" "Utilization over the core" "" [simple_table {Figure Value} [list \
        [list "standard cells, fill left out (um2)" [format %.0f $cell_total]] \
        [list "standard cells placed" [llength $cells]] \
        [list "macros (um2)" [format %.0f $macro_area]] \
        [list "core (um2)" [format %.0f $core_area]] \
        [list "utilization, cells and macros" [format %.1f%% [expr {100 * ($cell_total + $macro_area) / $core_area}]]] \
    ]]
    lappend output "" "Standard-cell density" "" \
        [simple_table [list Area "x (um)" "y (um)" "Cells (um2)" Density] $density_rows]
}

set report $reports/path_report_$corner.txt
set channel [open $report w]
puts $channel [join $output "\n"]
close $channel
puts "wrote $report"

# With the fill counted, as the hand-off parasitics have it, no path may fail
if {[worst_slack -$side] < 0} {
    error [format "negative %s slack at the %s corner: %+.3f ns" $check $corner [worst_slack -$side]]
}
