# Power grid of Metal1 rails and TopMetal1 straps, with Metal5 over the SRAMs

source flow/settings.tcl
source flow/common.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)
open_stage 2_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers [list $rail_layer $top_strap_layer]

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5 stripes across each macro
# pick them up and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# Every supply pin on its net, and each net in one piece
require_connected_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/grid_$net.rpt
}

# The row pieces along the pin edges keep their rails but go until the SRAM ties are placed on the built clock
# tree, so that placement and the tree see the rows of release 1.0
if {$macro_pin_halo > 0} {
    foreach row [[ord::get_db_block] getRows] {
        if {[string match ROW_PIN_* [$row getName]]} { odb::dbRow_destroy $row }
    }
}

save_stage 3_grid
