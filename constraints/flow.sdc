# Functional clock for synthesis and placement

# clk
# 8.333 ns for the 120 MHz macro; the 140 MHz grade sets CLOCK_PERIOD to 7.142
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 8.333}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en and scan_mode are left free, so shift paths are timed at the functional clock and get hold repair.
source constraints/func_interfaces.sdc

# The clear of the SRAMs' functional enables, as in the functional mode, once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source constraints/enable_clear.sdc
    # scan_mode and rst_n, left free here, also reach the enable registers' clear pins through the reset
    # synchronizer's test bypass. That path exists in no mode: the functional mode holds scan_mode low, and the
    # shift mode does not search clear arcs. So it is cut beyond the clear pins, whose recovery stays timed.
    set_false_path -from [get_ports {scan_mode rst_n}] \
        -through [get_pins -of_objects [dict values $enable_registers] -filter "lib_pin_name == Q"]
}
