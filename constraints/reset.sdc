# Asynchronous reset

# The input delay only anchors the bound below, since rst_n has no budget of its own.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous to clk. Its path is bounded rather than timed against the clock, so that a
# release reaches every clear pin within half the 120 MHz period. The 140 MHz grade keeps the same bound,
# because the functional logic sees the release only through the synchronizers.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
