r16: static IR drop with the straps fed at their ends only
===========================================================

The drop of r13 assumes that the chip runs a TopMetal2 grid over the block, one strap of each net every 75.6 um,
and feeds every TopMetal1 strap at each crossing. A chip may not want TopMetal2 over the whole block, so we
measured the block's drop with the least feed that reaches every full strap: one TopMetal2 strap along the north
edge and one along the south edge, over the straps' last 2.2 um, and nothing in between.

``flow/feed_points.py --ends`` writes these feed points from the final DEF, at the middle of each strap's overlap
with a 2.2 um band at either end. Each strap piece that reaches an edge gets a point there, two on every full
strap, which makes 56 points on VDD and 54 on VSS. The four short VDD
pieces beside the outer macros (x 17.6 and 1,976.12 um, y 271.5 to 356.0, 203.5 to 287.9 and 1,057.8 to
1,142.2 um) reach neither edge, so they draw their current through the block's own grid. The file is
``signoff/ambleside_fec.power_ends.toml``, and ``make feed_ends`` fails when it differs from the one written from
the layout just built.

The run judged the layout of run r13 as rebuilt at commit ``a18a94d``, with the ends-only points selected by a
variable of the sign-off configuration (``make ir_ends``, which also names the build's ``final`` and ``synth``
folders)::

    signoff run signoff/ambleside_fec.toml --only power,ir -D feed_points=signoff/ambleside_fec.power_ends.toml -j 4

It took 307 s. The same run with the committed grid points (303 s) gave r13's figures again, on the same power.

.. code-block:: text

   PASS  power        3 of 3 items passed, 151 s
   PASS  ir           2 of 2 items passed, 306 s
         note: static, with ideal supplies: VDD at the 56 points of power.sources; VSS at the 54 points of power.sources
   drop/VDD  0.20725 % (at most 3), 2.49 mV at clkbuf_5_11_0_clk_root11815 (1146.2, 672.387)
   drop/VSS  0.20583 % (at most 3), 2.47 mV at clkbuf_5_11_0_clk_root11815 (1146.2, 669.362)

.. list-table::
   :header-rows: 1

   * - Figure
     - TopMetal2 grid, 75.6 um (r13)
     - Strap ends only (r16)
   * - Feed points, VDD / VSS
     - 481 / 459
     - 56 / 54
   * - Power, typical corner, sustained workload
     - 29.3 mW
     - 29.3 mW
   * - Static drop, VDD
     - 0.066% (0.80 mV)
     - 0.207% (2.49 mV)
   * - Static drop, VSS
     - 0.060% (0.73 mV)
     - 0.206% (2.47 mV)
   * - Worst point, VDD
     - ``clkbuf_5_13_0_clk_root11815`` at (1,159.6, 242.4) um
     - ``clkbuf_5_11_0_clk_root11815`` at (1,146.2, 672.4) um
   * - Worst point, VSS
     - ``clkbuf_5_19_0_clk_root11815`` at (1,412.6, 291.4) um
     - ``clkbuf_5_11_0_clk_root11815`` at (1,146.2, 669.4) um

With the ends alone the worst point moves to the block's mid-height, half a strap from either feed, 143 um east of
the center. The drop is about three times the grid's, and still under a tenth of the specification's 3% per rail.

Not checked: the drop along the chip's own edge straps, which is the chip's share, and dynamic drop. Both VDD and
VSS points sit at the same place of each strap's end, where a chip would put its two edge straps side by side, a
few microns apart along straps 1,323 um long.
