# Worst setup path through the shift network at the slow corner, on extracted wires

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 12_final
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set reports $build_dir/reports
file mkdir $reports
set report $reports/shift_path.rpt
# Paths into, inside and out of the shift network
set through [concat [get_pins u_shift.*/D] [get_pins u_shift.*/Q]]
report_checks -path_delay max -corner slow -through $through -format full_clock_expanded \
    -fields {input_pin fanout cap slew} -digits 3 > $report
puts "wrote $report"
