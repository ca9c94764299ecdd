# Worst paths through the shift network at the slow corner, with the hand-off parasitics or without any

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set parasitics $::env(SHIFT_PARASITICS)
if {$parasitics ni {extracted none}} {
    error "SHIFT_PARASITICS is extracted or none, not '$parasitics'"
}
set reports $build_dir/reports
file mkdir $reports
set path_list $reports/shift_path_pins.txt

# Slow corner alone, as in the hand-off views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
set libraries [dict get $timing_corners slow]
read_liberty $platform_dir/lib/[dict get $libraries cells]
foreach master $sram_masters {
    read_liberty $platform_dir/lib/${master}_[dict get $libraries srams].lib
}
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# Functional mode as sign-off times it
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Parasitics
# The slow view's SPEF is extracted from the final layout with the sign-off's slow rules. The other
# session reads none and sources no wire RC, so every net loads its driver with pin capacitance alone.
if {$parasitics eq "extracted"} {
    read_spef $build_dir/views/${design}_slow.spef
}
report_parasitic_annotation

# Centre of the placed instances in a list, in um
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + [microns [$box xCenter]]}]
        set y [expr {$y + [microns [$box yCenter]]}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Report of one path through the given pins, each on its edge (rise, fall, or any when empty)
proc report_path {name from pins} {
    global reports parasitics
    lassign $from kind start
    set options [list -from [expr {$kind eq "port" ? [get_ports $start] : [get_cells $start]}]]
    foreach {pin edge} [lrange $pins 0 end-2] {
        lappend options [expr {$edge eq "" ? "-through" : "-${edge}_through"}] [get_pins $pin]
    }
    lassign [lrange $pins end-1 end] pin edge
    lappend options [expr {$edge eq "" ? "-to" : "-${edge}_to"}] [get_pins $pin]
    set report $reports/shift_path_${name}_$parasitics.rpt
    report_checks -path_delay max {*}$options -fields {input_pin fanout cap slew} -digits 4 > $report
    return $report
}

# Paths are chosen with the extracted wires, and the other session reports the same pins and edges
if {$parasitics eq "extracted"} {
    set chosen [open $path_list w]

    # Worst path into, inside or out of the shift network
    set through [concat [get_pins $shift_network.*/D] [get_pins $shift_network.*/Q]]
    set worst [find_timing_paths -path_delay max -through $through]

    # Longest bus: posterior read registers of the stack farthest from the shift registers, into the
    # first shift stage (coarse)
    set shift_registers {}
    set read_registers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[string match $shift_network.* [$inst getName]]} { lappend shift_registers $inst }
        if {[string match u_posterior_mem.rdata* [$inst getName]]} { lappend read_registers $inst }
    }
    if {![llength $shift_registers] || ![llength $read_registers]} {
        error "found [llength $shift_registers] shift registers and [llength $read_registers] posterior read registers"
    }
    lassign [centre $shift_registers] shift_x shift_y
    puts [format "shift registers: %d, centre (%.1f, %.1f) um" [llength $shift_registers] $shift_x $shift_y]

    # Each read register belongs to the nearest posterior macro, which sits at its pins
    set macros {}
    foreach {wrapper stack row orientation} $macro_stacks {
        if {[string match u_post* $wrapper]} { dict set macros $wrapper [find_macro $wrapper] }
    }
    set banks {}
    foreach inst $read_registers {
        lassign [centre [list $inst]] x y
        set nearest ""
        set least 1e9
        dict for {wrapper macro} $macros {
            lassign [centre [list $macro]] macro_x macro_y
            set distance [expr {hypot($x - $macro_x, $y - $macro_y)}]
            if {$distance < $least} {
                set least $distance
                set nearest $wrapper
            }
        }
        dict lappend banks $nearest [$inst getName]
    }
    set farthest ""
    set most 0.0
    dict for {wrapper macro} $macros {
        lassign [centre [list $macro]] macro_x macro_y
        set distance [expr {hypot($macro_x - $shift_x, $macro_y - $shift_y)}]
        set count [expr {[dict exists $banks $wrapper] ? [llength [dict get $banks $wrapper]] : 0}]
        puts [format "%s: %.1f um from the shift registers, %d read registers" $wrapper $distance $count]
        if {$distance > $most && $count} {
            set most $distance
            set farthest $wrapper
        }
    }
    set bus [find_timing_paths -path_delay max -from [get_cells [dict get $banks $farthest]] \
        -to [get_cells $shift_network.coarse*]]

    # Startpoint, then every pin with the edge that the report gives it
    foreach {name path_ends} [list worst $worst bus $bus] {
        if {[llength $path_ends] != 1} {
            error "$name: expected one path, found [llength $path_ends]"
        }
        set path_end [lindex $path_ends 0]
        set start [get_property $path_end startpoint]
        if {[get_property $start is_port]} {
            set from [list port [get_full_name $start]]
        } else {
            set from [list cell [get_full_name [get_cells -of_objects $start]]]
        }
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_full_name [get_property $point pin]] {}
        }
        set channel [open [report_path $name $from $pins]]
        set edges {}
        foreach line [split [read $channel] "\n"] {
            if {[regexp {\s([\^v])\s+(\S+)\s+\(} $line -> edge pin]} {
                dict set edges $pin [expr {$edge eq "^" ? "rise" : "fall"}]
            }
        }
        close $channel
        set pins [lmap {pin edge} $pins {list $pin [dict get $edges $pin]}]
        puts $chosen [list $name $from [concat {*}$pins]]
    }
    close $chosen
}

# Both paths on their pins and edges, with the capacitance on each net that they drive
if {![file exists $path_list]} {
    error "$path_list is missing: the session with extracted parasitics chooses the paths"
}
set chosen [open $path_list]
set paths [split [string trim [read $chosen]] "\n"]
close $chosen
foreach path $paths {
    lassign $path name from pins
    set report [report_path $name $from $pins]

    # Pin capacitance (the larger of rise and fall) and wire capacitance, as the timer loads each net
    set nets [open $reports/shift_path_${name}_${parasitics}_nets.txt w]
    foreach {pin edge} $pins {
        if {[get_property [get_pins $pin] direction] ne "output"} continue
        with_output_to_variable text {report_net -digits 5 [get_nets -of_objects [get_pins $pin]]}
        if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high] ||
            ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
            error "no capacitance in the net report of $pin"
        }
        puts $nets [list $pin [expr {$high eq "" ? $low : $high}] $wire]
    }
    close $nets
    puts "$name: [lindex $from 1] to [lindex $pins end-1], see $report"
}
