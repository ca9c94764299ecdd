# Functional clock for synthesis and placement

# clk
# 8.333 ns for the 120 MHz macro; the 140 MHz grade sets CLOCK_PERIOD to 7.142
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 8.333}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en and scan_mode are left free, so shift paths are timed at the functional clock and get hold repair.
source constraints/func_interfaces.sdc
