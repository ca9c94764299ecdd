# Verilog netlist of a saved stage, scan chains included

source flow/settings.tcl
source flow/libraries.tcl

set stage $::env(NETLIST_STAGE)
read_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
