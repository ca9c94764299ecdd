# Board-side environment and on-chip variation, shared by every mode

# OCV derates on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the ports
# The hand-off timing views set timing_views and leave the driver out, because the timing model
# would count its delay into every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
