# Flow settings, read by every stage and by the floorplan check

set design ambleside_fec
set build_dir $::env(BUILD_DIR)
set flow_sdc constraints/flow.sdc

# Libraries at the slow corner, the OpenROAD platform's views of the PDK, as sign-off reads them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_corner slow_1p08V_125C

# Floorplan
set target_utilization 0.46
set core_aspect 1.5
# Outline frozen with the RTL (commit e3c74d7): 4,138 sites by 350 rows, a core of 1986.24 by 1323.00 um.
# The floorplan computes the outline from the measured area only while this is empty.
set frozen_core {4138 350}
# Both grades copy release 1.0's pins from its footprint. The pins are placed from port_edges only while this is
# empty, and on the new netlist that moved 209 of the 224 pins.
set footprint_def [expr {[info exists ::env(FOOTPRINT_DEF)] ? $::env(FOOTPRINT_DEF) : ""}]
set site CoreSite
set die_margin 10.0
set macro_halo 6.0
# Halo along each macro's pin edge, over the macro's width (0 keeps macro_halo there too). The 6 um halo cuts
# whole rows and leaves the first row 8.3 to 9.7 um from the SRAM pins, and 4.5 um brings one row piece nearer
# on every macro, for the SRAM ties. Those eight pieces are the only rows not in release 1.0's footprint.
set macro_pin_halo 4.5
# Every signal pin of an outer macro leaves its read channel sideways, on Metal3 and Metal5 alone,
# so the channel is sized for that traffic (about 280 nets at the corridor end). The stacks also
# keep a gap free of cells at the die's side edges, where the channels' outer ends turn north or south.
set read_channel 80.0
set stack_side_gap 40.32
set channel_mouth 60.0
set mouth_apron 20.0

# Macro stacks: instance, stack, row (outer at the die edge, inner facing the band), orientation
set macro_stacks {
    u_edge0   north_west outer R0
    u_post0   north_west inner R0
    u_edge1   north_east outer R0
    u_post1   north_east inner R0
    u_history south_west outer MX
    u_post2   south_west inner MX
    u_edge2   south_east outer MX
    u_post3   south_east inner MX
}

# Ports by edge
set port_edges {
    west  {s_axis_* phase_*}
    east  {m_axis_*}
    south {clk rst_n scan_* bist_*}
}

# Routing layers, within Metal1 to Metal5
set signal_layers {Metal2 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Power grid
set rail_layer Metal1
set macro_strap_layer Metal5
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6

# Scan
set scan_chains 8
set scan_skip u_reset_sync.*
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set place_density 0.60

# Tied asynchronous pins
# Each asynchronous pin held inactive, named with the level that holds it so, gets a tie cell of its own whose
# output lies within tie_reach um of the pin (Manhattan). A tie abutting the flop on the pin's side, or in the
# row next to it, is within that reach.
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set held_pins {RESET_B 1 SET_B 1}
set tie_reach 10.0
# Tied SRAM inputs get tie cells of their own too, within sram_tie_reach um of their pins (0 leaves them to the
# repair). They are placed once the clock tree is built, in the row pieces along the pin edges, which the grid
# stage takes out again until then so that placement and the tree see release 1.0's rows, and which then hold
# the ties alone. Pins of one macro at one level within sram_tie_span um of each other share a tie, up to
# sram_tie_fanout pins (1, each its own). With one tie a pin, A_BM[i] and A_BIST_BM[i], 1.375 um apart, take
# two abutting ties and a macro 129, which still fit its row piece within 8.7 um of their pins (run r54).
set sram_tie_reach 10.0
set sram_tie_fanout 1
set sram_tie_span 2.0
# The level of each tied SRAM input, which make ties holds them to
set sram_tied_levels {A_BM 1 A_BIST_BM 1 A_DLY 1}

# Spare cells
# Modules of gates, a strong buffer and a scan flop with reset, each with tie cells for its inputs,
# on a grid whose pitch leaves every register within spare_reach of a module's centre. A grid point
# takes a module where a row within spare_row_offset of it runs spare_row_width across it. Registers
# that the grid leaves further than spare_reach less spare_margin get a module of their own.
set spare_module {
    inv   sg13g2_inv_2
    inv   sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2  sg13g2_nor2_2
    and2  sg13g2_and2_2
    or2   sg13g2_or2_2
    xor2  sg13g2_xor2_1
    mux2  sg13g2_mux2_2
    buf   sg13g2_buf_8
    flop  sg13g2_sdfrbp_1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# The flop's reset is tied inactive, so an ECO that takes the flop only moves its clock and data
set spare_high_pins {RESET_B}
set spare_pitch 200.0
set spare_row_width 80.0
set spare_row_offset 4.0
set spare_reach 150.0
set spare_margin 15.0

# The LLR generator's registers sit beside the shift network's, within a quarter of the core's width
set llr_generator u_llr
set shift_network u_shift
set llr_reach 0.25

# Lanes 8k to 8k+7 write the posterior bits of u_postk
set lane_groups {u_post0 0 u_post1 8 u_post2 16 u_post3 24}

# Timing corners from the clock tree on: cell and SRAM views
set timing_corners {
    slow {cells sg13g2_stdcell_slow_1p08V_125C.lib srams slow_1p08V_125C}
    fast {cells sg13g2_stdcell_fast_1p32V_m40C.lib srams fast_1p32V_m55C}
}

# Clock tree
# Liberty limits every fanout to 8, the clock's too. The SRAM clock pins lead the registers by
# about 0.8 ns at the slow corner, for the macros' input hold. The tree builder is asked for
# 0.85 ns, because routing takes about 0.05 ns of it back.
set clock_fanout 8
set clock_root_cell sg13g2_buf_16
set clock_max_skew 0.15
set sram_clock_pin_names {A_CLK A_BIST_CLK}
set sram_clock_lead 0.85
set setup_margin 0.05
set hold_margin 0.1

# Clock tree rule
# Trunk nets, the root and the levels with at least clock_trunk_sinks registers below them, take twice the
# width and spacing. Leaf nets that span more than clock_leaf_span um take twice the spacing on Metal4 and
# Metal5, where they run beside the data buses, and every leaf into an SRAM clock pin three times the spacing on
# Metal2 to Metal5. The tree builder's own rule is left off. Each clock driver's output pin is estimated against
# clock_pin_rms mA RMS at the fast corner, below the average limit of the wire that leaves it, 0.8 mA at the
# trunk's 0.4 um and 0.6 mA at a leaf's 0.2 um. With clock_wide_leaves a leaf over its bound takes the trunk
# rule. These are the branching nets behind size-8 and size-16 drivers with fewer than clock_trunk_sinks
# registers below, 15 of the 33 nets over the RMS stand-in on the 120 MHz base layout. It gave 8 nets the trunk
# rule there and took the count from 28 to 26, whose leaves are then held by single cuts (run r46). Clock nets routed
# near an edge over capacity give up their extra spacing, from clock_relax_reach um on. After routing, the
# clock nets' single cuts become two-cut vias where the rule check allows (clock_two_cut_vias).
set clock_rule 1
set clock_trunk_rule {-width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}}
set clock_trunk_sinks 64
set clock_leaf_rule {-spacing {Metal4:Metal5 *2}}
set clock_sram_rule {-spacing {Metal2:Metal5 *3}}
set clock_leaf_span 60.0
set clock_pin_rms {trunk 0.75 leaf 0.55}
set clock_wide_leaves 1
set clock_two_cut_vias 1
set clock_relax_reach 30.0
# The router's narrowed pieces within clock_taper_reach um of a trunk driver's pin take the trunk width. With
# the moved driver vias below, the clock nets over the RMS stand-in at the caps went from 33 to 28 (120 MHz)
# and 38 to 22 (140 MHz) at the fast corner (run r46).
set clock_wide_tapers 1
set clock_taper_reach 1.5
# Least size of a buffer or inverter that drives an SRAM clock pin; 0 leaves the tree builder's choice. At 2 it
# sizes the four and five sg13g2_buf_1 SRAM leaves of the tree and keeps the SRAM lead within its bounds (run r46).
set clock_sram_driver_size 2
# A clock driver's single Via1 cut where no two-cut via fits around the access point moves along the pin to
# the nearest place where both cuts do (1), or stays single (0). The Via2 stacked over the old point stays
# single, which holds 7 of the 28 nets left over the stand-in on the 120 MHz macro (run r46).
set clock_driver_via_shift 1
# Register skew at the slow corner toward which the routing stage sizes the leaf drivers on the routed tree,
# in ns for each grade; 0 leaves them as the tree builder sized them. At 0.120 for the grade it sized two
# drivers and took the skew at the routing stage from 0.145 to 0.134 ns, 0.135 ns on the final layout (run r46).
set clock_balance_skew {120 0.0 140 0.120}

# Reset distribution: the registers' asynchronous reset pins, the medium and strong buffer and inverter,
# and the spans in um above which a net into the pins is long and above which it is routed at twice the spacing
set reset_pin_names {RESET_B}
set reset_driver_cells {
    sg13g2_buf_* sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_* sg13g2_inv_8 sg13g2_inv_16
}
set reset_strong_span 50.0
set reset_spacing_span 100.0
# Loads of each buffer in the rebuilt distribution tree, the library's fanout limit (0 keeps the repairs' chains)
set reset_tree_fanout 8

# Global routing
# Capacity held back on each layer for the detailed router's vias and pin access. Metal2 carries
# most pin access beside Metal1's rails, so it keeps the most.
set layer_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1}
# Longest span of a repeated bus segment, in um; 0 leaves the runs as placed
set bus_segment_length 400.0

# Detailed routing, antennas and fill
# The routing stage's last noise pass also judges each buffer, inverter and register output by its glitch
# against its receivers' lowest curve, every neighbour switching at once, and strengthens those at
# noise_victim_share of the curve or more (0 leaves them). That reading lies 5 to 15% above the crosstalk
# analysis's, which times the neighbours apart.
set noise_victim_share 0.95
set noise_victim_buffer sg13g2_buf_8
# Nets still at that share after the sizing, of any driver and with the metal fill drawn, are routed again
# under noise_spacing_rule with every other net held, in up to noise_spacing_rounds rounds (0 for none).
set noise_spacing_rounds 3
set noise_spacing_rule {-spacing {Metal2:Metal5 *2}}
# Metal fill on these layers keeps metal_fill_dense_space um from other shapes and from itself, in place of
# 0.6 um, near the kit's 0.42 um. At 0.6 um the middle window (800, 400) to (1600, 1200) held 24.9% of Metal2
# at 120 MHz and 24.7% of Metal3 in the grade, under the 25% of every 800 um window (run r44).
set metal_fill_dense {Metal2 Metal3}
set metal_fill_dense_space 0.45
# Fill cells only: the decap cells break Metal1 spacing next to some cells.
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock report: bounds at each corner, in ns
# Register skew is the spread of clock arrivals over every register. The SRAM lead is the mean
# register arrival less each SRAM clock pin's arrival.
set clock_bounds {
    slow {register_skew 0.25 insertion 2.5 sram_lead {0.6 1.0}}
    fast {register_skew 0.15 insertion 1.2 sram_lead {0.2 0.6}}
}
# Release 1.2's register skew and mean insertion of each grade (run r31), which the tree may pass by 10% at most
set clock_reference {
    120 {slow {register_skew 0.175 insertion 1.556} fast {register_skew 0.067 insertion 0.684}}
    140 {slow {register_skew 0.122 insertion 1.641} fast {register_skew 0.050 insertion 0.722}}
}
set clock_reference_margin 0.10
