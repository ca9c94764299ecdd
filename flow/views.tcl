# Hand-off views of the final layout in one mode at one corner

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)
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

# Constraints of the mode without input drivers
# The switch that drops the drivers is set here, since the shift SDC has no wrapper like views.sdc.
set ::clock_tree_built 1
set ::timing_views 1
read_constraints [dict get {func constraints/views.sdc shift constraints/shift.sdc} $mode]
source $platform_dir/setRC.tcl

# Parasitics, extracted in the functional session and timed from the file that is handed off
set spef $views_dir/${design}_$corner.spef
if {$mode eq "func"} {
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

    extract_parasitics -ext_model_file $rules_file
    write_spef $spef
}
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing model, named by corner and, outside functional mode, by mode
set view ${design}_$corner
if {$mode ne "func"} {
    set view ${design}_${mode}_$corner
}
write_timing_model -library_name $view -cell_name $design $views_dir/$view.lib

# Corner-free views, from the slow sessions
if {$corner eq "slow"} {
    # Abstract, before its obstructions are cut back from the pins
    if {$mode eq "func"} {
        file mkdir $build_dir/reports
        write_abstract_lef -bloat_occupied_layers $build_dir/reports/${design}_bloated.lef
    }

    # The mode's SDC with its input drivers back
    unset ::timing_views
    read_sdc constraints/environment.sdc
    set sdc_file $views_dir/$design.sdc
    if {$mode ne "func"} {
        set sdc_file $views_dir/${design}_$mode.sdc
    }
    write_sdc -digits 4 $sdc_file
}
