r37: clock tree rule and clock current
======================================

Release 1.3 routed its clock tree with the tree builder's own rule alone, twice the spacing at minimum width on
its top nets, and ``make em`` found 60 clock nets of the 120 MHz macro and 99 of the grade over the average
limit in RMS at the fast corner, up to 235% and 275%. This run adds a rule designed from the tree, two-cut vias
swapped in after routing, and a check that traces each clock net's charge along its wires. The implementation
notes give the rule and the method. Both grades were built from synthesis to the final layout at 4 threads
with ``make final`` (``make GRADE=140 final``), then ``make views``, ``make clock_report`` and ``make em``. The
sign-off's power check gave ``make em`` its workload activity (``signoff run ... --only power``, 29.32 mW at 120
MHz, the same as release 1.3 within 0.1%).

Cause
-----

The RMS excess sits at the clock drivers. Every clock edge leaves the driver through its output pin, so the cut
on that pin, the Metal1 next to it and the first wires carry the net's whole charge. With one Via1 cut the limit
is 0.4 mA, and a heavy trunk net with a buf_16 driver draws about 1 mA at the fast corner. The release 1.3 check
laid every net's whole charge on its weakest element, which also counted the single cuts on the loads' pins.

Fix
---

* Rule: trunk nets (64 or more sinks below) at twice the width and spacing on Metal2 to Metal5, leaves over 60 um
  at twice the spacing on Metal4 and Metal5, the tree builder's own rule off.
* Two-cut vias: after routing, 12,647 of 13,647 single cuts on the clock nets of the 120 MHz macro and 12,592 of
  13,618 in the grade became two-cut vias, 615 of 1,163 and 580 of 1,063 of them on driver pins. Every swap
  near a marker of the rule check or of the router's own check was moved or taken back, in six rounds.
* Check: each wire and via carries the charge beyond it, counted from the driver (the notes give the rules for
  rings and for wires on a pin's own metal). On the release 1.3 layout of the 120 MHz macro this alone moves
  the fast-corner count from 60 to 56, since the misses lie next to the drivers.

Global routing overflowed at first with the rule (one to eight gcell edges, at the die's east edge and beside the
BIST buses). Reading the congestion reports showed that after the spacing release rounds the router's totals had
no overflow, while the report still held the first route's markers. The flow now removes those markers before
each new route. With that, both grades route with no edge over capacity and no clock net relaxed.

.. code-block:: text

   clock rule: 86 trunk nets, 646 leaf nets spaced, 432 leaf nets within 60.0 um left at the default rule
   clock rule after global routing: default 432 clock_trunk 86 clock_leaf 646
   two-cut vias: 12647 of 13647 single cuts on clock nets swapped, 615 of them on the pins of 1163 clock drivers
   detailed routing: 0 violations

Figures
-------

.. list-table:: Release 1.3 (run r35) against run r37
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.3
     - 120 MHz, r37
     - 140 MHz, 1.3
     - 140 MHz, r37
   * - Register skew, slow / fast (``make clock_report``)
     - 0.118 / 0.064 ns
     - 0.130 / 0.049 ns
     - 0.157 / 0.091 ns
     - 0.186 / 0.082 ns
   * - Insertion to the registers, mean, slow / fast
     - 1.508 / 0.671 ns
     - 1.540 / 0.667 ns
     - 1.712 / 0.744 ns
     - 1.780 / 0.754 ns
   * - Skew over the SRAM clock pins, slow / fast
     - 0.022 / 0.036 ns
     - 0.049 / 0.024 ns
     - 0.069 / 0.044 ns
     - 0.079 / 0.029 ns
   * - Flow's own timing after routing, setup slow / hold fast
     - +0.272 / +0.097 ns
     - +0.297 / +0.098 ns
     - +0.031 / +0.095 ns
     - -0.056 / +0.097 ns
   * - Clock nets over the average limit in RMS, slow / fast
     - 10 / 60, up to 235%
     - 5 / 25, up to 267%
     - 17 / 99, up to 275%
     - 7 / 41, up to 220%
   * - Worst clock net, average current
     - 21.3%
     - 26.0%
     - 27.2%
     - 20.0%

Against release 1.2 (register skew 0.175 / 0.067 ns and 0.122 / 0.050 ns, mean insertion 1.556 / 0.684 ns and
1.641 / 0.722 ns, SRAM skew 0.082 / 0.042 ns and 0.069 / 0.041 ns), the 120 MHz macro is within 10% on every
figure. The grade is not: its register skew is 52% and 64% over 1.2's, and its SRAM skew 15% over at the slow
corner. The grade's skew is set by three leaves near the edge memory and the shift network (``clknet_leaf_208``,
``212`` and ``184``, 1.700 ns at the slow corner) against six leaves of the ingest write data and history read
data behind size-4 drivers (``clknet_leaf_17`` to ``22``, 1.886 ns). At the clock tree stage the leaves lay
within 63 ps of each other, so the spread comes with routing. The tree builder's own repair on the routed grade
undid its only round (slew 114 to 266 ps), and no sizing of the leaves at the clock tree stage had anything to
act on. Balancing those leaves after routing is still open.

What remains of the clock current at 120 MHz:

.. code-block:: text

   fast clock: 25 nets over 100%, highest clknet_leaf_11_clk_root11996 at 0.961 mA, 267% of 0.36 mA (Metal1 0.16 um at (1445.17, 334.32))
   EM OPEN: every grid element and every net within its average limit at 105 C; 30 nets over the average limit in RMS

Of the 25, 16 end at a driver's single Via1 cut, two at a Metal1 wire beside the driver's pin, six at a 0.2 um
Metal2 or Metal3 wire and one at a two-cut Via1. The worst net is heavier than in release 1.3
(295.7 against 269.0 fF), because the trunk's wider wire adds capacitance.

``make crosstalk`` on the 120 MHz layout kept its timing bounds, with every coupling counted twice at setup and
none at hold:

.. code-block:: text

   func   slow    setup  x2        +1.582   +1.004  0        u_shift.fine[225]$_DFF_P_/Q              u_lane[28].u_node.min2[2]$_DFFE_PP_/D
   func   fast    hold   x0        +0.114   +0.013  0        u_output.m_axis_tdata[16]$_DFFE_PP0P_/Q  m_axis_tdata[16]
   shift  slow    setup  x2        +0.519   +0.230  0        rst_n                                    u_estimator.log_sum[4]$_DFF_PP0_/RESET_B

Release 1.3 had +0.796, +0.010 and +0.200 ns there. The noise analysis found 4 / 15 data victims (release 1.3:
8 / 21) and none into a clock or asynchronous pin, so the check ends open on glitches into data as before.
XT140_LINE

Attempts at a bound on the drivers' load
----------------------------------------

Both stay in the flow behind ``clock_load_bound``, which is off.

1. Smaller cells. Each clock driver over 0.6 mA at the fast corner, estimated at the clock tree stage, took
   the next smaller size, in three rounds (56 drivers). One driver was left over the bound, but the estimated
   skew rose from 0.87 to 1.60 ns (SRAM lead included), the tree builder's repair brought it back only to
   1.31 ns, and the slow setup slack at the clock tree stage fell from +0.424 to +0.105 ns.
2. Split loads. A driver over its bound (0.75 mA trunk, 0.55 mA leaf) got a copy beside it, and the half of its
   loads furthest along the net moved to the copy (51 drivers). With the tree builder's repair afterwards, 3 of
   1,214 drivers stayed over the bound, but the slow SRAM lead fell to 0.528 ns (bound 0.6) and the slow
   register skew rose to 0.214 ns. Without the repair, the routing stage's tie placement left one tie 21.4 um
   from its register and stopped. On trunk nets the copy does not halve the charge, which is mostly wire, and
   copies of the first level's cells loaded the root from 0.70 to 1.2 mA.
3. Split loads on leaves only (11 drivers): the routing stage stopped on a tie cell 10.4 um from its pin.

Seen to fail
------------

* ``flow/em_check.py`` with every limit scaled by 0.1, on the 120 MHz run's own solves and tables, stopped with exit
  1 and 18 failures, the first ``EM FAIL: grid Metal1 cell pin at 123.8% of its limit (fast ends VDD)``.
* With the fast corner's clock pin table missing it stopped with ``EM FAIL: check could not run: cannot read
  build/scratch/missing.tsv``.
* With the drivers taken out of that table, no fast-corner clock net could be traced. All 1,134 were taken whole,
  and 65 nets were over the stand-in against 25 traced, which is the share of the misses that the tracing moves.
* The via swap's own checks failed on the way and shaped it. A swap that left a Metal1 patch of the router's
  unjoined was flagged by the router's check as an open (16 on the first layout), which the rule check alone does
  not see, and both checks now run in every round. Markers were first matched to vias by position alone, and a
  mistaken pattern paired each net with the next marker's box, which left 2,980 markers after the last round.

Not checked
-----------

TO_FILL_OPEN
