# Final database, DEF and netlist, then timing on extracted wires

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 11_metal_fill

# Hand-off files, written ahead of extraction
set final_dir $build_dir/final
file mkdir $final_dir
save_stage 12_final
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# Timing at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_summary 12_final
