# Functional port budgets, against the mean clock arrival at the registers

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Slot input from the detector front end
set slot_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 3.3 $slot_inputs
set_input_delay {*}$outside -min 0.0 $slot_inputs

# Phase correction to the time-to-digital converter
set phase_outputs [get_ports {phase_corr[*] phase_valid}]
set_output_delay {*}$outside -max 4.2 $phase_outputs
set_output_delay {*}$outside -min 0.0 $phase_outputs

# Decoded output to the framer
set decoded_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 3.7 $decoded_outputs
set_output_delay {*}$outside -min 0.0 $decoded_outputs

# Memory test controller
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$outside -max 3.3 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 3.7 [get_ports {bist_dout[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_dout[*]}]

# Scan ports, timed like the test controller's while the chains are idle
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.3 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
source constraints/reset.sdc

# The SRAMs' switch to their BIST port, and below the clear of their functional enables, are timed once the
# clock tree is built. Both count on the SRAM clock branch's lead over the registers, which the ideal clock
# before the tree does not have, so a bound there would be looser than the layout's by the lead.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source constraints/bist_switch.sdc
}
