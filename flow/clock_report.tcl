# Clock skew and insertion delay at each corner, for the registers and for the SRAM clock pins

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set stage $::env(CLOCK_STAGE)
set ::clock_tree_built 1
open_stage $stage
set block [ord::get_db_block]

if {[grt::have_detailed_routes]} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Rising-edge arrival at each pin, midway between early and late
proc arrivals {corner pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Registers without the macros, which are judged apart, and without the spare flops, whose clocks are tied
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lappend registers $pin
}
set sram_pins [sram_clock_pins]

set results {}
proc judge {item passed detail} {
    global results
    lappend results [list $item [expr {$passed ? "pass" : "FAIL"}] $detail]
}

# Root, the first cell that branches
lassign [clock_tree_root clk] root loads
if {$root eq ""} {
    judge root 0 "clk drives its $loads loads without a tree"
} else {
    set die [$block getDieArea]
    set box [$root getBBox]
    set offset [microns [expr {round(hypot([$box xMin] + [$box dx] / 2 - [$die xCenter], [$box yMin] + [$box dy] / 2 - [$die yCenter]))}]]
    judge root [expr {$offset <= 0.05 * [microns [$die dy]]}] [format "%s %.1f um from the die's centre" [$root getName] $offset]
}

# Release 1.2's figures of this grade, which skew and mean insertion may pass by clock_reference_margin at most
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 120}]
set reference [dict get $clock_reference $grade]

# Drivers of the SRAM clock pins, none of size 1
set weak {}
foreach pin $sram_pins {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set master [expr {$driver eq "" ? "" : [get_property [get_cells -of_objects $driver] ref_name]}]
    dict incr masters $master
    if {$master eq "" || [regexp {_1$} $master]} { lappend weak "[get_full_name $pin] behind [expr {$master eq "" ? "no cell" : $master}]" }
}
judge sram_drivers [expr {![llength $weak]}] [expr {[llength $weak] ? "[llength $weak] of [llength $sram_pins] behind size 1: [join [lrange $weak 0 2] {; }]" : \
    "[llength $sram_pins] pins behind [join [lmap {master count} $masters {expr {"$count $master"}}] {, }]"}]

dict for {corner bounds} $clock_bounds {
    set times [dict values [arrivals $corner $registers]]
    if {[llength $times] < [llength $registers]} {
        judge ${corner}_registers 0 "[expr {[llength $registers] - [llength $times]}] of [llength $registers] registers have no clock arrival"
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    judge ${corner}_insertion [expr {$high <= [dict get $bounds insertion]}] \
        [format "registers %.3f to %.3f, mean %.3f ns (at most %.2f)" $low $high $mean [dict get $bounds insertion]]
    judge ${corner}_register_skew [expr {$high - $low <= [dict get $bounds register_skew]}] \
        [format "%.3f ns over %d registers (at most %.2f)" [expr {$high - $low}] [llength $times] [dict get $bounds register_skew]]

    set margin [expr {1.0 + $clock_reference_margin}]
    set skew_before [dict get $reference $corner register_skew]
    set insertion_before [dict get $reference $corner insertion]
    judge ${corner}_skew_to_1.2 [expr {$high - $low <= $skew_before * $margin}] \
        [format "%.3f ns against %.3f ns, %+.1f%%" [expr {$high - $low}] $skew_before [expr {100.0 * (($high - $low) / $skew_before - 1)}]]
    judge ${corner}_insertion_to_1.2 [expr {$mean <= $insertion_before * $margin}] \
        [format "mean %.3f ns against %.3f ns, %+.1f%%" $mean $insertion_before [expr {100.0 * ($mean / $insertion_before - 1)}]]

    lassign [dict get $bounds sram_lead] least most
    set sram [arrivals $corner $sram_pins]
    set leads {}
    set outside {}
    foreach pin [lmap object $sram_pins {get_full_name $object}] {
        if {![dict exists $sram $pin]} {
            lappend outside "$pin has no clock arrival"
            continue
        }
        set lead [expr {$mean - [dict get $sram $pin]}]
        lappend leads $lead
        if {$lead < $least || $lead > $most} { lappend outside [format "%s leads by %.3f" $pin $lead] }
    }
    set detail [format "%d pins lead by %.3f to %.3f ns (%.2f to %.2f)" [llength $leads] \
        [tcl::mathfunc::min {*}$leads 1e9] [tcl::mathfunc::max {*}$leads -1e9] $least $most]
    if {[llength $outside]} { set detail "[join [lrange $outside 0 3] {; }]" }
    judge ${corner}_sram_lead [expr {![llength $outside] && [llength $leads] == [llength $sram_pins]}] $detail
    judge ${corner}_sram_skew [expr {[llength $leads] && [tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads] <= [dict get $bounds register_skew]}] \
        [format "%.3f ns over the SRAM clock pins" [expr {[llength $leads] ? [tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads] : 0}]]
}

# Report
set reports $build_dir/reports
file mkdir $reports
set report [open $reports/clock_$stage.txt w]
# Items named in CLOCK_OPEN that fail are reported as open (exit status 3), the rest as failed
set open_items [expr {[info exists ::env(CLOCK_OPEN)] ? $::env(CLOCK_OPEN) : ""}]
set failed 0
set open {}
foreach result $results {
    puts $report [format "%-22s %-4s %s" {*}$result]
    if {[lindex $result 1] ne "FAIL"} continue
    if {[lindex $result 0] in $open_items} { lappend open [lindex $result 0] } else { incr failed }
}
close $report
puts [string trim [read [set channel [open $reports/clock_$stage.txt]]]]
close $channel
if {$failed} {
    error "$failed clock items failed, see $reports/clock_$stage.txt"
}
if {[llength $open]} {
    puts "clock_report: OPEN, every failed item is named open: $open"
    exit 3
}
