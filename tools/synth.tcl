# Synthesis of ambleside_fec at the slow corner, as gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# Libraries
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef -library $platform/lef/$macro.lef
}

# The first Liberty sets the time unit, so the standard cells go first and the SRAM views last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

# Flops stay plain here; the layout flow swaps them for their scan twins. The library bars the
# clock gate with a test enable, which is the one the design uses.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold}
unset_dont_use sg13g2_slgcp_1

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates, instantiated and inferred
# Enables behind a clear count as untimed unless the reset port is named, and then get no gate.
set_reset_inputs rst_n
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# Design and constraints
read_rtl -top ambleside_fec -ignore_assertions $rtl_files
link_design ambleside_fec
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# The stages and hints guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages $out_dir/hints
synthesize -effort medium -stages $out_dir/stages

# Netlist and reports
file mkdir $out_dir
write_netlist -flat $out_dir/ambleside_fec.v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
