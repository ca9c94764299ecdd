# Functional clock for synthesis and placement

# clk
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en and scan_mode are left free, so shift paths are timed at the functional clock and get hold repair.
source constraints/func_interfaces.sdc
