# Hand-off views of the final layout at one corner

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# This corner's libraries alone
# With both corners loaded, the fast model would carry the slow corner's clock-to-output.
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

# Constraints without input drivers
set ::clock_tree_built 1
read_constraints constraints/views.sdc
source $platform_dir/setRC.tcl

# Extraction rules of the corner
# The flow's rules are nominal. Sign-off scales their capacitance by 1.12 for the slow corner and
# 0.88 for the fast one, so the views take a copy scaled the same way. Resistance is left alone.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
set rules_file $views_dir/rcx_$corner.rules
set nominal [open $platform_dir/rcx_patterns.rules]
set scaled [open $rules_file w]
set table ""
while {[gets $nominal line] >= 0} {
    if {[lindex $line 0] eq "Metal"} {
        set table [lindex $line 2]
    } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lassign $line distance coupling fringe resistance
        set line [list $distance [expr {$coupling * $capacitance_scale}] [expr {$fringe * $capacitance_scale}] $resistance]
    }
    puts $scaled $line
}
close $nominal
close $scaled

# Parasitics, timed from the file that is handed off
set spef $views_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $rules_file
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# Corner-free views, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    # The functional SDC with its input drivers back
    unset ::timing_views
    read_sdc constraints/environment.sdc
    write_sdc -digits 4 $views_dir/$design.sdc
}
