# Switch of the SRAMs to their BIST port: A_BIST_EN (specification, Clocks, resets and port timing)

# The kit's SRAM views give A_BIST_EN no timing check, so each macro gets one here, against its own clock pin.
# The mode delay line changes A_BIST_EN after E3, and the change must reach the macro after its hold at E3 and
# before its setup at E4. The margins stand in for the pin's missing ones: the largest setup and hold of the
# macros' enable inputs in the corner's Liberty. A session of one corner takes its own corner's; the layout
# stages, which load the slow and fast corners together, take setup at slow and hold at fast, where each binds.
# The setup and hold uncertainty come on top.
set enable_margins {slow {0.974 0.939} typical {0.689 0.677} fast {0.505 0.493}}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    lassign [dict get $enable_margins $::env(SIGNOFF_ROLE)] enable_setup enable_hold
} else {
    set enable_setup [lindex [dict get $enable_margins slow] 0]
    set enable_hold [lindex [dict get $enable_margins fast] 1]
}
# A data check sets its setup side against the launch's own clock edge and its hold side against the launch of
# the edge after, so both margins are moved by one period, onto E4 and E3.
foreach macro_clock [get_pins *.u_macro/A_CLK] {
    set bist_enable [get_pins -of_objects [get_cells -of_objects $macro_clock] -filter "lib_pin_name == A_BIST_EN"]
    set_data_check -rise_from $macro_clock -to $bist_enable -setup [expr {$enable_setup - $clock_period}]
    set_data_check -rise_from $macro_clock -to $bist_enable -hold [expr {$enable_hold + $clock_period}]
}
