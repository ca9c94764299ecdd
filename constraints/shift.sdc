# Scan shift, 25 MHz

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift enable held on
set_case_analysis 1 [get_ports scan_en]
# Test mode held on, so every clock gate is open and the synchronizer is bypassed
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional and test ports, held by the tester on the shift clock
set held_inputs [get_ports {s_axis_* bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$outside -max 16.0 $held_inputs
set_input_delay {*}$outside -min 0.0 $held_inputs
set held_outputs [get_ports {phase_* m_axis_* bist_dout[*]}]
set_output_delay {*}$outside -max 16.0 $held_outputs
set_output_delay {*}$outside -min 0.0 $held_outputs

# Reset
source constraints/reset.sdc
