# Timing of the placed design at the slow corner

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 6_placed

set reports $build_dir/reports
file mkdir $reports
require_constrained $reports/check_setup_placed.rpt
estimate_parasitics -placement

# A register pin by its instance, a port by its own name
proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# Summary and the ten worst endpoints, by start and end instance
set summary [open $reports/timing_placed.txt w]
puts $summary [format "wns_ns %.3f" [worst_slack -max]]
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $summary "slack_ns start end"
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [get_property $path_end slack] \
        [instance_of [get_property $path_end startpoint]] [instance_of [get_property $path_end endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $summary [format "%.3f %s %s" {*}$path]
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/paths_placed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_placed.rpt
puts [read [set channel [open $reports/timing_placed.txt]]]
close $channel
