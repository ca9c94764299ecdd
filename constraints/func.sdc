# Functional mode, 120 MHz or the 140 MHz grade

# clk
# 8.333 ns for the 120 MHz macro; the 140 MHz grade sets CLOCK_PERIOD to 7.142
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 8.333}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift enable held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode held off, so the clock gates and the reset synchronizer work normally
set_case_analysis 0 [get_ports scan_mode]

source constraints/func_interfaces.sdc

# The clear of the SRAMs' functional enables, once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source constraints/enable_clear.sdc
}
