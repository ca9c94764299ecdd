# Clear of the SRAMs' functional enables on the BIST switch (specification, Clocks, resets and port timing)

# The functional reset asserts after E2 and, through the clear pins of the registers that drive the macros'
# A_MEN, must drop every functional enable at the macros before E3. The timer searches through clear arcs for
# that path, so A_MEN's own setup check times it from the reset synchronizer's launch at E2 against E3 at the
# macro.
set ::sta_preset_clear_arcs_enabled 1
set enable_registers {}
foreach register [get_fanin -to [get_pins *.u_macro/A_MEN] -startpoints_only -only_cells -flat] {
    dict set enable_registers [get_full_name $register] $register
}
set other_registers {}
foreach register [all_registers -cells] {
    if {![dict exists $enable_registers [get_full_name $register]]
        && [llength [get_pins -quiet -of_objects $register -filter "lib_pin_name == RESET_B"]]} {
        lappend other_registers $register
    }
}
# Every other register keeps its clear arcs out of the search, as by default: the functional reset's assertion
# is bounded in one cycle only where it reaches an SRAM enable. Every clear pin stays timed as recovery and
# removal.
set_disable_timing -from RESET_B $other_registers
