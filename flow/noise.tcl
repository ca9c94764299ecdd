# Noise limits and repairs, read by the global routing and routing stages

# A driver whose holding resistance times its load exceeds this, in ns, is made stronger
set noise_time_constant 0.12

# Holding resistance of each cell output at the slow corner, in kohm, from the noise tables: the higher
# level's, with the output pushed excursion volts from its rail
proc holding_resistance {{excursion 0.35}} {
    set holding {}
    set channel [open flow/noise/holding.tsv]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] corner cell pin level row resistance
        if {$corner ne "slow" || ![string is double -strict $row] || abs($row - $excursion) > 1e-6} continue
        set key $cell/$pin
        if {![dict exists $holding $key] || [dict get $holding $key] < $resistance} { dict set holding $key $resistance }
    }
    close $channel
    if {![dict size $holding]} { error "flow/noise/holding.tsv gives no slow-corner resistance at $excursion V" }
    return $holding
}

# Next size up of each buffer and inverter
set next_size {
    sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}

# Size up against noise
# Each buffer and inverter whose holding resistance times its net's capacitance reaches the time constant
# takes the next size up, kept or not as it was. A stronger cell is faster, so cells within noise_hold_guard
# of the hold margin are left, since no hold repair may follow. Returns the count.
set noise_hold_guard 0.05

proc size_against_noise {holding} {
    global next_size noise_time_constant hold_margin noise_hold_guard
    set sized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || ![dict exists $next_size $master]} continue
        set key $master/[[$driver getMTerm] getName]
        if {![dict exists $holding $key]} continue
        if {[dict get $holding $key] * [get_property [get_nets [$net getName]] capacitance] < $noise_time_constant} continue
        set slack [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_min]
        if {$slack < $hold_margin + $noise_hold_guard} continue
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] [dict get $next_size $master]
        $inst setDoNotTouch $kept
        incr sized
    }
    return $sized
}

# SRAM input buffers
# The SRAMs have no netlist, so their inputs keep a static noise margin of 20% of the supply, which a long
# coupled run cannot meet. Each input pin on a net with a pin further than sram_pin_span away gets a buffer
# of its own beside the pin, which leaves only a short stub at the macro and moves the long run onto a
# standard cell's input, whose immunity curve is higher. Clock and constant nets are left alone.
set sram_pin_buffer sg13g2_buf_2
set sram_pin_span 40.0

proc sram_input_pins {} {
    global sram_clock_pin_names
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $sram_clock_pin_names} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lappend pins $iterm
        }
    }
    return $pins
}

proc buffer_sram_pin {iterm} {
    global sram_pin_buffer macro_halo
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] found x y
    set offset [expr {($y < $middle ? -1 : 1) * ($macro_halo + 2.0)}]
    set buffer [insert_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -buffer_cell $sram_pin_buffer -buffer_name sram_input -net_name sram_input \
        -location [list [microns $x] [expr {[microns $y] + $offset}]]]
    set_dont_touch $buffer
}

proc buffer_sram_inputs {} {
    global sram_pin_span
    set buffers 0
    foreach iterm [sram_input_pins] {
        lassign [$iterm getAvgXY] found x y
        set far 0
        foreach other [[$iterm getNet] getITerms] {
            lassign [$other getAvgXY] found other_x other_y
            if {[microns [expr {abs($x - $other_x) + abs($y - $other_y)}]] > $sram_pin_span} { set far 1 }
        }
        if {!$far} continue
        buffer_sram_pin $iterm
        incr buffers
    }
    puts "SRAM inputs: $buffers buffers beside the pins"
}

# Delay cells of the hold repairs
# A delay cell holds its output about as weakly as the smallest buffer, and the hold repairs put them at the
# start of long runs, such as those to the output ports' buffers at the die's edge. Each one whose holding
# resistance times its load reaches the time constant gets a strong buffer after it, which only adds to the
# delay that the hold repair wanted.
set delay_cell_buffer sg13g2_buf_8

proc buffer_delay_cells {holding} {
    global noise_time_constant delay_cell_buffer
    set buffers 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_dlygate* $master]} continue
        set key $master/[[$driver getMTerm] getName]
        if {![dict exists $holding $key]} continue
        if {[dict get $holding $key] * [get_property [get_nets [$net getName]] capacitance] < $noise_time_constant} continue
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell_buffer \
            -buffer_name delay_buffer -net_name delay_buffer -location [list [microns $x] [microns $y]]]
        set_dont_touch $buffer
        incr buffers
    }
    return $buffers
}

# No cell of size 1 drives an SRAM input, since such a cell holds a few femtofarads of stub past the SRAM's
# margin. A weak buffer or inverter takes the next size up; any other cell, such as a delay cell of the hold
# repair, gets a buffer beside the pin.
proc strengthen_sram_drivers {} {
    global next_size
    set resized 0
    set buffers 0
    foreach iterm [sram_input_pins] {
        set inst [[[$iterm getNet] getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {![string match *_1 $master]} continue
        if {[dict exists $next_size $master]} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell [get_cells [$inst getName]] [dict get $next_size $master]
            $inst setDoNotTouch $kept
            incr resized
        } else {
            buffer_sram_pin $iterm
            incr buffers
        }
    }
    puts "SRAM inputs: $resized weak drivers sized up, $buffers buffers beside the pins after weak cells"
}

# Every hold repair adds cells that the noise sizing before it never saw, so the sizing, the SRAM input
# buffers and the SRAM drivers' rule run again after each one, with the holding resistance given
proc repair_noise_after_hold {holding} {
    puts "noise after hold repair: [size_against_noise $holding] repeaters sized up,\
        [buffer_delay_cells $holding] delay cells buffered"
    buffer_sram_inputs
    strengthen_sram_drivers
}
