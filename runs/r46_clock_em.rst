r46: clock current at the caps and the clock settings on the base flow
======================================================================

Release 2.0 builds its layouts from the base flow, so the clock settings that waited for new layers are judged
here on their own figures. Every layout of this record was built from commit ``193b6d9`` (release 1.5's
function in the sources) with the flow of branch ``clock``, from nothing at 4 threads, each in a build folder
of its own (``make THREADS=4 GRADE=g BUILD=build/NAME gds views clock_report``). Each then had the sign-off's
power check in an output folder of its own (``signoff run CONFIG --only power -j 4 --out build/so/NAME -D
final=build/NAME/final -D synth=build/NAME/synth``), ``make em SIGNOFF_OUT=build/so/NAME`` and ``make
crosstalk``, both with ``-o`` on the final database and the views, so that make did not rebuild them after the
settings changed.

The gated clocks at the caps
----------------------------

``make em`` took the gated clock nets at the workload's activity, where the lanes' gates are open 45.5% of the
time (design review R57). The check now counts each clock gate's share of open edges on the RTL under the
workload run, over its second and third codewords, which both decode at 3 rounds and 18 iterations, back to
back from edge 24,584 (``tools/gate_duty.sh`` with the monitor ``tb/gate_duty.sv``, under a second to run).
A gated clock net switches at the larger of its workload activity and its gate's clock input times the share.
The power figure stays on the workload.

.. code-block:: text

   # edges 24584 to 49160, lane gate opened 2 times
   g_lane_gate[0..3] 0.869, u_estimator_gate 0.056, u_llr_gate 0.066, u_timing_gate 0.020,
   u_output_gate 0.001, u_config_gate 0.000, u_bist_gate 0.000
   fast: driver activity of 729 nets from caps, 57768 nets from workload          (120 MHz base layout)

The lanes are open 86.9% of the time at the caps, not the 75% that R57 estimated from the iterations alone,
because every round's load of the 48 columns also runs on the lane clock. The check refuses a table whose lane
share is below the 0.750 of 18 iterations of 512 cycles in 12,288, and the power script stops on a clock gate
of the netlist that the table lacks, or a gate in the table that the netlist lacks. Both were seen to fail on
bad inputs: the shares of the workload's first codeword (syndrome stop after 4 iterations, edges 12,296 on)
and a table without ``u_bist_gate``.

.. code-block:: text

   EM FAIL: check could not run: .../early_stop.tsv: lane gates open less than the 0.750 of 18 iterations, so
     the window holds a codeword short of the caps: g_lane_gate[0].u_lane_gate.u_cell 0.192, ...
   Error: em_power.tcl, 96 clock gate u_bist_gate.u_cell has no share in .../missing_gate.tsv

On the base layouts the caps take the nets over the stand-in at the fast corner from 16 to 33 (120 MHz) and
from 27 to 38 (140 MHz). The workload's figures in the table below are the same layouts' net tables with the
workload's activity put back on the 729 and 748 raised nets and judged by the check of ``main``.

Settings judged
---------------

``clock_wide_tapers``, ``clock_driver_via_shift`` and ``clock_sram_driver_size`` at 2 were built together
(layout A), with the grade's leaves balanced toward 0.120 ns. ``clock_wide_leaves`` is new: a leaf net whose
current at the driver's pin, estimated at placement, passes the leaf bound of 0.55 mA takes the trunk rule. On
the 120 MHz base layout 15 of the 33 nets over the stand-in were such leaves, most behind ``sg13g2_inv_16``
with six or seven leaf drivers and 40 to 56 registers below, on 0.2 um wires and single cuts. It gave 8 nets
the trunk rule on the 120 MHz macro (layout B) and 42 on the grade (layout C).

.. code-block:: text

   SRAM clock drivers: 4 sized to 2: clknet_leaf_4_clk_root11709 clknet_leaf_6_clk_root11709 ...   (120 MHz)
   SRAM clock drivers: 5 sized to 2: clknet_leaf_0_clk_root11868 clknet_leaf_5_clk_root11868 ...   (140 MHz)
   two-cut vias: 12941 of 14101 single cuts on clock nets swapped, 852 of them on the pins of 1149 clock drivers
   driver tapers: 138 of 162 pieces beside trunk drivers widened on 92 nets
   clock rule: 104 trunk nets, 8 leaf nets over the bound as trunk, 628 leaf nets spaced, ...       (120 MHz, B)

.. list-table:: 120 MHz macro
   :header-rows: 1

   * - Figure
     - Base flow
     - A
     - B (A and wide leaves, the flow's final)
   * - Clock nets over the stand-in at the caps, fast / slow
     - 33 / 0, up to 166%
     - 28 / 0, up to 167%
     - 26 / 1, up to 209%
   * - The same at the workload's activity
     - 16 / 0, up to 154%
     - not judged
     - not judged
   * - Register skew, slow / fast (1.2: 0.175 / 0.067 ns)
     - 0.135 / 0.050 ns
     - 0.153 / 0.060 ns
     - 0.149 / 0.056 ns
   * - Mean insertion, slow / fast (1.2: 1.556 / 0.684 ns)
     - 1.708 (+9.8%) / 0.731 ns
     - 1.706 (+9.6%) / 0.730 ns
     - 1.710 (+9.9%) / 0.731 ns
   * - SRAM lead, slow / fast (bounds 0.6 to 1.0, 0.2 to 0.6)
     - 0.801 to 0.888 / 0.341 to 0.376 ns
     - 0.790 to 0.895 / 0.337 to 0.381 ns
     - 0.795 to 0.886 / 0.338 to 0.376 ns
   * - SRAM clock pins behind a size-1 cell (R52)
     - 4 ``sg13g2_buf_1`` drivers
     - none
     - none
   * - Setup slow, hold fast (flow's final timing)
     - +0.362 / +0.117 ns
     - +0.412 / +0.117 ns
     - +0.408 / +0.117 ns
   * - Crosstalk bound: setup functional, hold, setup shift
     - +0.556, +0.023, **-0.034** (21) ns
     - +0.422, +0.019, +0.073 ns
     - +0.432, +0.019, +0.034 ns
   * - Noise victims (``make crosstalk``), all modes and corners
     - 2
     - 2
     - 2
   * - Cells sized, added
     - none
     - 4 sized, none added
     - 4 sized, none added
   * - Final DEF (SHA-256, first 12)
     - ``e8f0cbb64cee``
     - ``a8d61538378f``
     - ``449bcc62eccf``

.. list-table:: 140 MHz grade
   :header-rows: 1

   * - Figure
     - Base flow
     - A, leaves balanced to 0.120 ns
     - C (A and wide leaves, the flow's final)
   * - Clock nets over the stand-in at the caps, fast / slow
     - 38 / 2, up to 227%
     - 22 / 1, up to 185%
     - not judged
   * - The same at the workload's activity
     - 27 / 1, up to 227%
     - not judged
     - not judged
     - not judged
   * - Register skew, slow / fast (1.2: 0.122 / 0.050 ns)
     - 0.132 (+8.1%) / 0.053 (+6.7%) ns
     - **0.146 (+19.8%)** / **0.057 (+14.3%)** ns
     - **0.135 (+10.5%)** / 0.048 (-5.0%) ns
   * - Mean insertion, slow / fast (1.2: 1.641 / 0.722 ns)
     - 1.664 / 0.717 ns
     - 1.668 / 0.720 ns
     - 1.671 / 0.721 ns
   * - SRAM lead, slow / fast
     - 0.790 to 0.867 / 0.344 to 0.376 ns
     - 0.792 to 0.868 / 0.342 to 0.380 ns
     - 0.796 to 0.866 / 0.343 to 0.378 ns
   * - SRAM clock pins behind a size-1 cell (R52)
     - ``sg13g2_buf_1`` drivers
     - none
     - none
   * - Setup slow, hold fast (flow's final timing)
     - +0.287 / +0.110 ns
     - +0.303 / +0.117 ns
     - +0.304 / +0.115 ns
   * - Crosstalk bound: setup functional, hold, setup shift
     - **-0.200** (17), +0.042, +0.042 ns
     - **-0.154** (11), +0.037, +0.031 ns
     - **-0.136** (10), +0.048, +0.019 ns
   * - Noise victims (``make crosstalk``), all modes and corners
     - 4
     - 2
     - 8
   * - Cells sized, added
     - none
     - 5 SRAM drivers and 3 leaf drivers sized, none added
     - 5 SRAM drivers and 2 leaf drivers sized, none added
   * - Final DEF (SHA-256, first 12)
     - ``636ce1be99c3``
     - ``f17660eb2af4``
     - ``a03497445878``

Every average current stays within its 105 C limit on every layout, the worst clock net at 16.8% (120 MHz, B)
and 13.9% (140 MHz, A) of its limit at the fast corner. Every item of the clock report passed on the base
layouts but the new SRAM driver item, and on A, B and C but the grade's skew against release 1.2 (A and C). The SRAM leads stay inside the bounds
of ``clock_bounds`` on every layout, 0.790 to 0.895 ns at slow (0.6 to 1.0) and 0.337 to 0.381 ns at fast (0.2 to
0.6), so the bounds are kept.

What holds the nets that are left
---------------------------------

Of B's 26 nets over the stand-in at the fast corner, 12 are held by a single Via1 or Via2 cut at the driver,
8 by a two-cut Via1 beside a trunk driver (0.81 to 0.93 mA against 0.8 mA), 3 by the router's 0.16 um Metal1
wire from the driver's pin to a via beside it, and 3 by 0.2 um Metal2 pieces. The moved Via1 makes a Via2
stacked over the old access point the net's weakest element, as run r42 found on one net: 7 of layout A's 28
end there. A retry of such Via2s with the drivers' own vias after the swap (layout C's first build) left 368
markers of the rule check in its first round and 82 after the fourth, so the swap restored its settled layout
and lost the driver vias' retry as well. That change is out again. The worst net of B,
``clknet_leaf_12_clk_root11709`` (829 registers below, ``sg13g2_buf_16``), carries 0.753 mA through a 0.16 um
Metal1 wire, 209% of 0.36 mA, where A's route left it at 102% on a 0.2 um Metal2 piece; B did not change that
net's rule, so the router's pin access moved with the other nets.

``clock_load_bound`` (run r39: the SRAM lead left its bounds, and the routing stage's tie placement failed) and
``clock_trunk_edges`` (run r42: 25 and 46 drivers sized, slow skew 0.242 and 0.249 ns, SRAM lead 1.004 ns) are
taken out of the flow with their code. Neither was built again here.

The grade's skew
----------------

The skew rises in routing, not in the tree: the clock report on the grade's clock tree stage reads 0.066 ns at
the slow corner on the base flow and on A alike. The leaf balancing on A started from 0.165 ns at the routing
stage and sized three drivers to 0.146 ns. The latest leaf, ``clknet_leaf_100_clk_root11868``, moves no further
without its siblings ``clknet_leaf_99`` and ``clknet_leaf_101`` passing it. On C the balancing started from
0.145 ns and sized two drivers to 0.134 ns, and the final layout reads 0.135 ns, 10.5% over release 1.2's
0.122 ns against the 10% asked.

.. code-block:: text

   leaf drivers: 2 sized, register skew at slow 0.145 to 0.134 ns (target 0.120), earliest clknet_leaf_94__00556_, latest clknet_leaf_99_clk_root11868
     clkbuf_leaf_101_clk_root11868 clknet_leaf_101_clk_root11868 sg13g2_buf_4 to sg13g2_buf_8
     clkbuf_leaf_25_clk_root11868 clknet_leaf_25_clk_root11868 sg13g2_buf_16 to sg13g2_buf_8
   slow_skew_to_1.2       FAIL 0.135 ns against 0.122 ns, +10.5%

Two more attempts were built into C's balancing and gave the same two sizes, so both are out of the flow. A
step that sized the driver of the branch above a stuck leaf, timed over every register, found no size that
narrowed the spread. Letting a register leaf take size 1, so that the earliest leaf could come later (never on
a net into an SRAM pin), sized the same two drivers at the routing stage, and that build was stopped there.

Not checked and open
--------------------

* The sign-off's DRC ran on B (``signoff run signoff/ambleside_fec.toml --only drc -j 4 --out
  build/so/drc_c2_120 -D final=build/c2_120/final``), which had not ended when this record was written. LVS did not run on any layout of this record.
* The grade's functional setup under doubled coupling fails on every layout of the grade (-0.200, -0.154 and
  -0.136 ns on 17, 11 and 10 registers, paths from ``u_shift.fine`` into ``u_lane[*].u_node.min2``), the base
  flow's included, and the 120 MHz macro's shift-mode bound fails on its base layout (-0.034 ns on 21
  registers, recovery from ``rst_n``) but not on A or B. Neither comes from a clock setting, and the noise
  spacing of the routing stage was left as it is. ``make crosstalk`` also reports its noise victims on every
  layout, SRAM tie and input nets and one or two data nets, which it lists as open kinds.
* The slow mean insertion of the 120 MHz macro stays 9.6 to 9.9% over release 1.2's on every layout, set by
  the tree builder before routing, so it passes with almost no margin.
* Open, with the causes above: the clock nets over the stand-in (26 on B and 22 on A of the grade at the fast
  corner), the grade's slow register skew at 10.5% over release 1.2's.
* ``make em`` did not run on C: its power check had to wait for the DRC run below, one sign-off run at a time,
  and did not fit before the end of the run. The grade's current figures are therefore A's, which lacks the 42
  widened leaves and has one leaf driver sized differently.
* The figures at the workload's activity were not taken on A, B or C.
* Not built: the flow's head after the branch step was taken out of the balancing. That step only timed trial
  sizes and put each back, so C's layout stands for it.

Final DEFs: B ``449bcc62eccfdcd36bfcdd046d16949299ef68d5dfbc1121cabc1c54e1c53e87`` and C
``a0349744587830ec19550aa43b5d5dc2d49f6745d5c4158d2c442326bfba3bff``.
