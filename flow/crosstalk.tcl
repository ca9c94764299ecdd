# Final layout timed on the hand-off parasitics with the crosstalk bound, one mode at one corner

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set reports $build_dir/reports
file mkdir $reports

# Setup at the slow corner and hold at the fast corner, each with every coupling capacitance counted twice
# on the late side, as if each neighbour switched against the victim, and at zero on the early side, as if
# each switched with it. The reader adds the factor times each coupling to the net's capacitance to ground.
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set coupling_factor [dict get {slow 2 fast 0} $corner]

# This corner's libraries alone, as in the hand-off views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
set libraries [dict get $timing_corners $corner]
set liberty_files [list $platform_dir/lib/[dict get $libraries cells]]
foreach master $sram_masters {
    lappend liberty_files $platform_dir/lib/${master}_[dict get $libraries srams].lib
}
foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set spef $build_dir/views/${design}_$corner.spef

# Nominal slack first, for the cost of the bound
read_spef $spef
set nominal [worst_slack -$side]

# The bound: late timing with every coupling counted twice and early timing with none, so that at setup the
# data is slowed while the capture clock is not, and at hold the capture clock is slowed while the data is not
read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef

# Every driver with a load has its parasitics. The spare cells' open outputs drive nothing.
set annotation $reports/crosstalk_annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set listed 0
set loaded {}
set channel [open $annotation]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance pin]} continue
    incr listed
    set iterm [[$block findInst $instance] findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded "$instance/$pin" }
}
close $channel
if {![regexp {Found (\d+) unannotated} [read [set channel [open $annotation]]] -> found] || $found != $listed} {
    error "cannot read the annotation report $annotation"
}
close $channel
if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no parasitics in $spef, such as [lindex $loaded 0]"
}
set data [open $reports/crosstalk_${mode}_$corner.data w]
puts $data "mode $mode"
puts $data "corner $corner"
puts $data "check $check"
puts $data "coupling_factor $coupling_factor"
puts $data "clock_period [get_property [get_clocks clk] period]"
foreach file $liberty_files {
    puts $data "liberty $file"
}
puts $data [format "nominal_slack %.4f" $nominal]
puts $data [format "worst_slack %.4f" [worst_slack -$side]]
puts $data [format "total_negative_slack %.4f" [total_negative_slack -$side]]

# Worst endpoints, one path each
set path_ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} {
    error "no $check path in $mode mode at the $corner corner"
}
foreach path_end [lrange $path_ends 0 19] {
    puts $data [format "path %.4f %s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set failing 0
foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path_end slack] < 0} { incr failing }
}
puts $data "failing_endpoints $failing"
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/crosstalk_${mode}_$corner.rpt

proc finite {time} {
    expr {[string is double -strict $time] && abs($time) < 1e20}
}

# Extreme of a list of times in ns, or "none" for an empty one
proc extreme {which times} {
    if {![llength $times]} { return none }
    format %.4f [tcl::mathfunc::$which {*}$times]
}

# Glitch data of this mode, whose case analysis sets the constants and whose clock sets the windows. The
# tester holds rst_n inactive through every shift, so it is a constant of the shift mode here. It is set only
# now, so that the timing above keeps the reset recovery paths of the shift mode.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports rst_n]
}
set drivers {}
set states {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set pin [get_pins $name]
        set node $pin
    } else {
        set name ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set name [$bterm getName] }
        }
        if {$name eq ""} continue
        set pin [get_ports $name]
        set node [sta::get_port_pin $pin]
    }
    lappend drivers [$net getName] $name $pin

    # Value held in this mode by the case analysis and the tie cells, and whether a clock reaches the driver
    dict set states [$net getName] [list [sta::pin_sim_logic_value $node] [sta::is_clock $node]]
}

# Late edge of each driver's switching window and its setup requirement, with every coupling counted
# twice as in the setup bound. The timer gives INF for a pin that no clocked path reaches.
read_spef -coupling_reduction_factor 2 $spef
set late {}
foreach {net name pin} $drivers {
    set arrival {}
    set required {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_max_$edge]
        if {![finite $time]} continue
        lappend arrival $time
        set slack [get_property $pin slack_max_$edge]
        if {[finite $slack]} { lappend required [expr {$time + $slack}] }
    }
    dict set late $net [list [extreme max $arrival] [extreme min $required]]
}

# Each driver and its sharpest edges, with the early edge of its window and its hold requirement. The
# coupling is counted at zero here, so that no aggressor is slowed by its own neighbours.
read_spef -coupling_reduction_factor 0 $spef
set nets [open $reports/crosstalk_nets_${mode}_$corner.tsv w]
puts $nets "net\tdriver\tslew_rise\tslew_fall\tconstant\tclock"
set windows [open $reports/crosstalk_windows_${mode}_$corner.tsv w]
puts $windows "net\tarrival_min\tarrival_max\trequired_min\trequired_max"
foreach {net name pin} $drivers {
    lassign [dict get $states $net] value clock
    puts $nets [format "%s\t%s\t%.5f\t%.5f\t%s\t%s" $net $name \
        [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
        [expr {$value in {0 1} ? $value : "none"}] [expr {$clock ? "yes" : "no"}]]
    set arrival {}
    set required {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {![finite $time]} continue
        lappend arrival $time
        set slack [get_property $pin slack_min_$edge]
        if {[finite $slack]} { lappend required [expr {$time - $slack}] }
    }
    lassign [dict get $late $net] arrival_max required_max
    puts $windows [join [list $net [extreme min $arrival] $arrival_max [extreme max $required] $required_max] "\t"]
}
close $windows
close $nets
puts $data "end"
close $data
