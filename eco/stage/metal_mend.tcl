# Density windows of the ECO layout under the kit's minimum coverage, filled again more densely

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/final/$design.odb
set block [ord::get_db_block]
set reports $eco_dir/reports

# Each low window loses its fill on that layer, and fill that reaches within 2 um of it, and takes the fill
# again at the kit's spacing of 0.42 um plus a little, in place of the base's 0.6 um. The 2 um keep the new
# squares clear of the old ones outside.
set windows {}
set channel [open $reports/windows_low.tsv]
while {[gets $channel line] >= 0} {
    if {$line ne ""} { lappend windows [split $line "\t"] }
}
close $channel
foreach window $windows {
    lassign $window layer x0 y0 x1 y1 coverage
    set reach [dbu 2.0]
    set box [list [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] [expr {[dbu $x1] + $reach}] [expr {[dbu $y1] + $reach}]]
    set removed 0
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] ne $layer} continue
        set rect [$fill getRect]
        if {[$rect xMax] < [lindex $box 0] || [$rect xMin] > [lindex $box 2] ||
            [$rect yMax] < [lindex $box 1] || [$rect yMin] > [lindex $box 3]} continue
        odb::dbFill_destroy $fill
        incr removed
    }
    set rules $reports/metal_fill_dense_$layer.json
    exec python3 eco/stage/fill_rules.py --space 0.45 $::env(ECO_BASE)/reports/metal_fill.json $layer > $rules
    density_fill -rules $rules -area [list $x0 $y0 $x1 $y1]
    puts [format "metal mend: %s (%.0f, %.0f) to (%.0f, %.0f) at %.3f%%, %d fill shapes taken off" \
        $layer $x0 $y0 $x1 $y1 $coverage $removed]
}
puts "metal mend: [llength $windows] windows filled again"

write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
