r39: clock tree rule and clock current
======================================

Release 1.3 routed its clock tree with the tree builder's own rule alone, twice the spacing at minimum width on
its top nets, and ``make em`` found 60 clock nets of the 120 MHz macro and 99 of the grade over the average
limit in RMS at the fast corner, up to 235% and 275%. This run adds a rule designed from the tree, two-cut vias
swapped in after routing, and a check that traces each clock net's charge along its wires. The implementation
notes give the rule and the method. Both grades were built from synthesis to the final layout at 4 threads
with ``make final`` (``make GRADE=140 final``), then ``make views``, ``make clock_report``, ``make crosstalk`` and
``make em``. The sign-off's power check gave ``make em`` its workload activity (``signoff run ... --only power``
with its own output folder, on each final layout).

Cause
-----

The RMS excess sits at the clock drivers. Every clock edge leaves the driver through its output pin, so the cut
on that pin, the Metal1 next to it and the first wires carry the net's whole charge. With one Via1 cut the limit
is 0.4 mA, and a heavy trunk net with a buf_16 driver draws about 1 mA at the fast corner. The release 1.3 check
laid every net's whole charge on its weakest element, which also counted the single cuts on the loads' pins.

Fix
---

* Rule: trunk nets (64 or more sinks below) at twice the width and spacing on Metal2 to Metal5, leaves over 60 um
  at twice the spacing on Metal4 and Metal5, leaves into SRAM clock pins at twice the spacing on Metal2 to Metal5
  whatever their span, and the tree builder's own rule off.
* Two-cut vias: after routing, 12,610 of 13,597 single cuts on the clock nets of the 120 MHz macro and 12,501 of
  13,542 in the grade became two-cut vias, 613 of 1,163 and 588 of 1,063 of them on driver pins. Every swap near
  a marker of the rule check or of the router's own check was moved or taken back, in six rounds.
* Check: each wire and via carries the charge beyond it, counted from the driver (the notes give the rules for
  rings and for wires on a pin's own metal). On the release 1.3 layout of the 120 MHz macro this alone moves
  the fast-corner count from 60 to 56, since the misses lie next to the drivers.

Global routing overflowed at first with the rule (one to eight gcell edges, at the die's east edge and beside the
BIST buses). Reading the congestion reports showed that after the spacing release rounds the router's totals had
no overflow, while the report still held the first route's markers. The flow now removes those markers before
each new route. With that, both grades route with no edge over capacity and no clock net relaxed.

The first build of both grades (commit ``54d8943``) left the leaves into SRAM clock pins at the default rule
when they were short. In the grade, ``clknet_leaf_8`` coupled 0.225 V into ``A_BIST_CLK`` of ``u_post3``
against the macro's static margin of 0.216 V, a victim into a clock pin that release 1.3 did not have, and
``make crosstalk`` failed on it and on a functional setup slack of -0.003 ns under the doubled coupling. Those
leaves now take the SRAM rule (8 nets in each grade), and the second build, whose figures follow, has neither.

.. code-block:: text

   clock rule: 86 trunk nets, 646 leaf nets spaced, 8 into SRAM clock pins, 424 leaf nets within 60.0 um left at the default rule
   clock rule after global routing: default 424 clock_trunk 86 clock_leaf 646 clock_sram 8
   two-cut vias: 12610 of 13597 single cuts on clock nets swapped, 613 of them on the pins of 1163 clock drivers
   detailed routing: 0 violations

Figures
-------

.. list-table:: Release 1.3 (run r35) against run r39
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.3
     - 120 MHz, r39
     - 140 MHz, 1.3
     - 140 MHz, r39
   * - Register skew, slow / fast (``make clock_report``)
     - 0.118 / 0.064 ns
     - 0.136 / 0.052 ns
     - 0.157 / 0.091 ns
     - 0.192 / 0.087 ns
   * - Insertion to the registers, mean, slow / fast
     - 1.508 / 0.671 ns
     - 1.544 / 0.668 ns
     - 1.712 / 0.744 ns
     - 1.788 / 0.757 ns
   * - Skew over the SRAM clock pins, slow / fast
     - 0.022 / 0.036 ns
     - 0.042 / 0.027 ns
     - 0.069 / 0.044 ns
     - 0.071 / 0.028 ns
   * - Crosstalk bound, setup func / hold / setup shift (``make crosstalk``)
     - +0.796 / +0.010 / +0.200 ns
     - +0.755 / +0.018 / +0.110 ns
     - +0.023 / +0.029 / -0.037 ns (49)
     - +0.111 / +0.022 / -0.138 ns (299)
   * - Failing data victims, slow / fast
     - 8 / 21
     - 4 / 16
     - 17 / 40
     - 15 / 31
   * - Clock nets over the average limit in RMS, slow / fast
     - 10 / 60, up to 235%
     - 4 / 24, up to 227%
     - 17 / 99, up to 275%
     - 7 / 36, up to 220%
   * - Worst clock net, average current
     - 21.3%
     - 20.8%
     - 27.2%
     - 20.0%
   * - Worst grid element
     - 11.3%
     - 11.4%
     - 16.7%
     - 14.9%
   * - Power, typical corner, sign-off's power check
     - 29.3 mW
     - 29.34 mW
     - 34.4 mW
     - 34.39 mW

Against release 1.2 (register skew 0.175 / 0.067 ns and 0.122 / 0.050 ns, mean insertion 1.556 / 0.684 ns and
1.641 / 0.722 ns, SRAM skew 0.082 / 0.042 ns and 0.069 / 0.041 ns), the 120 MHz macro is within 10% on every
figure. The grade is not: its register skew is 57% and 74% over 1.2's. Its SRAM skew (3% over at the slow corner)
and mean insertion (9% and 5%) are within. In the first build the grade's skew was set by three leaves near the
edge memory and the shift network (``clknet_leaf_208``, ``212`` and ``184``, 1.700 ns at the slow corner) against
six leaves of the ingest write data and history read data behind size-4 drivers (``clknet_leaf_17`` to ``22``,
1.886 ns). At the clock tree stage the leaves lay within 63 ps of each other, so the spread comes with routing.
The tree builder's own repair on the routed grade undid its only round (slew 114 to 266 ps), and no sizing of
the leaves at the clock tree stage had anything to act on. Balancing those leaves after routing is still open.

The grade's scan-shift reset recovery under the doubled coupling is worse than in release 1.3, -0.138 ns on 299
endpoints against -0.037 ns on 49, on the same path from ``rst_n`` through the reset distribution. Its cause was
not traced in this run. The clock reaches the grade's registers 0.08 ns later on average than in release 1.3 and
spreads 0.035 ns more. The functional bounds held in both grades.

``make em`` ends open on both grades, every average current within its limit:

.. code-block:: text

   fast clock: 24 nets over 100%, highest clknet_leaf_5_clk_root11996 at 0.907 mA, 227% of 0.40 mA (Via1 1 cut at (1447.68, 829.92))
   EM OPEN: every grid element and every net within its average limit at 105 C; 28 nets over the average limit in RMS
   fast clock: 36 nets over 100%, highest clknet_7_22_0_clk_root11775 at 0.880 mA, 220% of 0.40 mA (Via1 1 cut at (1650.24, 988.68))
   EM OPEN: every grid element and every net within its average limit at 105 C; 43 nets over the average limit in RMS

Of the 24 at 120 MHz, 16 end at a driver's single Via1 cut, six at a 0.2 um Metal2 or Metal3 wire, one at a
single Via2 cut and one at a two-cut Via1. In the grade 22 of the 36 end at a single Via1 cut, eight at a 0.2 um
wire, three at a Metal1 wire beside the pin and three at other vias. Every one carries its net's whole charge,
next to the driver.

Attempts at a bound on the drivers' load
----------------------------------------

Three attempts were made before the first build. The last stays in the flow behind ``clock_load_bound``,
which is off.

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

* ``flow/em_check.py`` with every limit scaled by 0.1, on the solves and tables of the first build of the 120 MHz
  macro, stopped with exit 1 and 18 failures, the first ``EM FAIL: grid Metal1 cell pin at 123.8% of its limit (fast ends VDD)``.
* With the fast corner's clock pin table missing it stopped with ``EM FAIL: check could not run: cannot read
  build/scratch/missing.tsv``.
* With the drivers taken out of that table, no fast-corner clock net could be traced. All 1,134 were taken whole,
  and 65 nets were over the stand-in against the 25 that the traced check found on that build.
* The via swap's own checks failed on the way and shaped it. A swap that left a Metal1 patch of the router's
  unjoined was flagged by the router's check as an open (16 on the first layout), which the rule check alone does
  not see, and both checks now run in every round. Markers were first matched to vias by position alone, and a
  mistaken pattern paired each net with the next marker's box, which left 2,980 markers after the last round.

Final DEFs of the second build (SHA-256 of ``final/ambleside_fec.def``, commit ``fbc1a59``): 120 MHz
``16e87547bb7fe1991ab069c7377cb7f8487925121e9621eecd311dc33c527a6d``, 140 MHz
``726ad81673ca95ae983edab38916b20e6b590fe1d3a51b4911736d666919bbd7``.

Kit DRC and LVS
---------------

The kit's KLayout deck ran on the GDS of the first build of the 120 MHz macro, the one with the two-cut vias and
without the SRAM rule, as ``make trial_drc`` runs it (main rules and density, extra rules left out, 2,307 s on
four processes). It found the same 8,194 markers as release 1.3, all from the SRAM pins off the grid and the two
whole-die density rules, and none from a swapped via:

.. code-block:: text

   Violated rules are : {'metal1_pin_Offgrid', 'AFil.g', 'TM2.c'}
   metal1_pin_Offgrid 8192, AFil.g 1, TM2.c 1

The sign-off's LVS (``signoff run signoff/ambleside_fec.toml --only lvs --out build/signoff/lvs_only -j 4``) passed
on that GDS, 12 of 12 items in 758 s, and again on the GDS of the second build of each grade, 12 of 12 items
in 594 s (120 MHz) and 576 s (140 MHz, ``signoff/ambleside_fec_140.toml``), the SRAMs taken as black boxes.

Not checked
-----------

* The kit's DRC on the second build of either grade. The SRAM rule changes only the spacing of eight leaves and
  the swap runs as before, but the deck was not run on those GDS files.
* The grade's register skew against release 1.2, and its worse scan-shift reset recovery, stay open (see above).
* No full sign-off was run. The router's own rule check and its check for opens passed on every layout of this
  record, and every stage kept its own checks.
* The relaxing of clock nets near an edge over capacity was exercised only before the stale markers were found.
  Neither final build entered it, so it is untested on the layouts of this record. It also counts the SRAM
  leaves' rule as one it may relax, so it stops early where only such a leaf lies near the edge.

Second round on the merged flow
-------------------------------

With the noise fixes merged, the clock nets over the stand-in still ended at the drivers, and a leaf into an SRAM
clock pin of the 120 MHz macro (``clknet_leaf_1`` into ``A_BIST_CLK`` of ``u_post2``) picked up 0.219 V against
the macro's 0.216 V. We read the driver pins of the 120 MHz layout after the swap. Of 1,163 drivers, 613 had a
two-cut via on the pin, 196 had a candidate that had gone back to its single cut, 265 had none that fits the pin
and 89 had no Via1 on the pin at all. The heavy buf_16 drivers were nearly all in the second group. We swapped
six of them by hand on the final layout and ran the router's checks, and each gave one marker, a loose patch: the router fills the
notch between the single cut's Metal1 and the pin finger with a small patch, which the narrower Metal1 of a
two-cut via no longer touches.

* Driver pins: a patch on Metal1 alone at the via's point that the chosen two-cut via does not touch goes with
  the swap, and after the swap has settled every driver via left single is tried once more, in up to four
  rounds. If a marker is left, the settled layout is restored. This took the drivers with two cuts from 613 to
  651 of 1,210 in the 120 MHz macro (674 in the build with the sized SRAM drivers below), and to 617 of 1,241 in the grade.
* SRAM clock leaves at three times the spacing on Metal2 to Metal5, instead of twice.
* Sizing every SRAM clock driver to at least 8 was tried first, and is left in behind
  ``clock_sram_driver_size``, which is 0. It sized five drivers after the tree was built and spread the SRAM
  pins to 0.096 ns (120 MHz) and 0.093 ns (grade) at the slow corner, over 1.2's 0.082 and 0.069 ns by more
  than 10%.

.. code-block:: text

   two-cut vias: round 7, 0 markers, 0 swapped vias near one
   two-cut vias: driver pins again, round 0, 200 markers, 182 swapped vias near one
   two-cut vias: driver pins again, round 1, 12 markers, 9 swapped vias near one
   two-cut vias: driver pins again, round 2, 0 markers, 0 swapped vias near one
   two-cut vias: 12649 of 13696 single cuts on clock nets swapped, 651 of them on the pins of 1210 clock drivers

Both grades were built from commit ``5e7157f`` at 4 threads from the clock tree stage on (``make final``), then
``make views``, ``make clock_report``, the sign-off's power check in its own folder (``signoff run ... --only power
--out build/signoff/power_only``, given to ``make em`` as ``SIGNOFF_OUT``), ``make em`` and ``make crosstalk``.

.. list-table:: Merged flow (main ``65aff30``, its own build) against this round (``5e7157f``)
   :header-rows: 1

   * - Figure
     - 120 MHz, 65aff30
     - 120 MHz, 5e7157f
     - 140 MHz, 65aff30
     - 140 MHz, 5e7157f
   * - Register skew, slow / fast
     - 0.133 / 0.055 ns
     - 0.130 / 0.053 ns
     - 0.132 / 0.044 ns
     - 0.144 / 0.048 ns
   * - Insertion to the registers, mean, slow / fast
     - 1.595 / 0.685 ns
     - 1.594 / 0.685 ns
     - 1.621 / 0.700 ns
     - 1.621 / 0.699 ns
   * - Skew over the SRAM clock pins, slow / fast
     - 0.076 / 0.024 ns
     - 0.071 / 0.022 ns
     - 0.066 / 0.027 ns
     - 0.069 / 0.027 ns
   * - Crosstalk bound, setup func / hold / setup shift
     - +0.374 / +0.064 / -0.011 ns (19)
     - +0.356 / +0.064 / -0.010 ns (20)
     - +0.137 / +0.038 / +0.054 ns
     - +0.170 / +0.044 / +0.072 ns
   * - Worst glitch into an SRAM clock pin, slow corner
     - 0.219 V (curve 0.216 V)
     - 0.158 V (curve 0.216 V)
     - under the curve
     - 0.058 V (curve 0.216 V)
   * - Clock nets over the average limit in RMS, slow / fast
     - not run
     - 0 / 18, up to 158%
     - not run
     - 0 / 29, up to 178%
   * - Worst clock net average current, worst grid element
     - not run
     - 15.0%, 11.8%
     - not run
     - 13.8%, 16.6%

The figures of ``65aff30`` are those of its own build at 8 threads. ``clknet_leaf_1`` into ``A_BIST_CLK`` of
``u_post2`` now has 0.059 V at the slow corner, 27% of its curve, and the highest into any SRAM clock pin is 0.158
V (73%), on ``u_post1``. The 120 MHz macro keeps every clock figure within 10% of release 1.2 (register skew
0.175 / 0.067 ns, insertion 1.556 / 0.684 ns, SRAM skew 0.082 / 0.042 ns). The grade does not: its register
skew at the slow corner is 0.144 ns against 1.2's 0.122 ns (18% over), where the merged flow had 0.132 ns and
the build with the sized SRAM drivers (twice the spacing) also 0.132 ns. The SRAM leaves' wider spacing moved
routes in the grade. The latest registers are read data of the posterior and edge memories
(``u_posterior_mem.rdata[214]`` to ``[222]``, ``u_edge_mem.bist_rdata[153]``), 1.689 to 1.709 ns at the slow
corner behind the sg13g2_buf_2 drivers of ``clknet_leaf_292`` to ``294``, and the earliest 1.565 ns, behind
``clknet_leaf_145`` and the sg13g2_inv_16 of ``clknet_leaf_21__00556_``. Sizing those three leaf drivers up
is the next step, not tried in this round.

``make crosstalk`` fails on the 120 MHz macro on the scan-shift reset recovery (-0.010 ns on 20 endpoints) and
on three data victims at the slow corner and two at the fast, and ends open on the grade with data victims alone,
among them 0.218 V on ``net10285`` into a tied ``A_BIST_BM`` pin of ``u_post0`` (curve 0.216 V). Neither grade
has a clock victim.

``make em`` on the 120 MHz macro:

.. code-block:: text

   slow clock: 0 nets over 100%, highest clknet_2_1__f_clk_root11996 at 0.553 mA, 92% of 0.60 mA (Metal2 0.20 um at (855.84, 935.76))
   fast clock: 18 nets over 100%, highest clknet_2_1__f_clk_root11996 at 0.948 mA, 158% of 0.60 mA (Metal2 0.20 um at (855.84, 935.76))
   EM OPEN: every grid element and every net within its average limit at 105 C; 18 nets over the average limit in RMS

Of the 18, nine now end at a 0.2 um Metal2 or Metal3 wire on the driver's via, seven at a single Via1 cut and two
at a two-cut Via1 that carries more than 0.8 mA (``clknet_7_13_0`` at 0.943 mA, ``clknet_2_2__f``). The 0.2 um
wires are trunk nets, whose rule asks for 0.4 um; the router narrows a ruled wire to the default width where it
meets a pin, so the short piece next to the driver's two cuts is now the weakest element. The single cuts are
mostly sg13g2_inv_16 drivers whose access point lies on the 0.585 um finger at the bottom of the pin, where two
cuts 0.41 um apart do not fit in either direction. In the grade 29 nets are over at the fast corner, up to 178%
(``clknet_4_2_0__00557_``, 0.711 mA through a single Via1 cut), and none at the slow corner. Of the 20 that the
report lists, 12 end at a 0.2 um Metal2 or Metal3 wire, six at a single Via1 cut, one at a two-cut Via1 and one at
Metal1 beside the pin.

Not done in this round, each with its cause above: widening the narrowed piece at each driver of a trunk net
(checked by the same rounds as the swap), a two-cut via placed beside an access point where none fits on it, and a
load bound on the two nets over 0.8 mA. The grade's register skew is over its bound again.

Not checked in this round: the kit's DRC and the sign-off's LVS on these layouts. Dropping the router's patch
changes Metal1 beside the driver pins, which the router's rule check and its check for opens passed in every
round, but the kit's deck did not see it. The restore after the second swap rounds, for a marker that they leave,
was not entered in any build, so it is untested.

Third round: the narrowed pieces at the trunk drivers
-----------------------------------------------------

The router writes the short wire that leaves a ruled net's pin at the default width (``TAPER`` in the DEF), so
on a trunk net the 0.2 um Metal2 or Metal3 piece between the driver's Via1 and the next via carried the net's
whole charge at half the rule's width. After the via swap, every such piece within ``clock_taper_reach``
(1.5 um) of a trunk driver's pin now takes the trunk rule's width again (``clock_wide_tapers``). The router's
rule check and its check for opens then run as for the swap, and a widened piece near a marker goes back to its
taper. Every marker on both layouts was a Metal2 spacing to a data wire passing the driver's pin:

.. code-block:: text

   driver tapers: round 0, 9 markers
   driver tapers: round 1, 0 markers
   driver tapers: 144 of 159 pieces beside trunk drivers widened on 97 nets        (120 MHz)
   driver tapers: 129 of 145 pieces beside trunk drivers widened on 85 nets        (140 MHz)

Both grades were built from commit ``c0f4f72`` at 4 threads (``make final``, then ``make views clock_report``,
``make crosstalk``, the sign-off's power check in ``build/signoff/power_only`` and ``make em``). The build of
main ``156b54c`` at 4 threads is the same layout without the widening, so the columns of each grade compare the
two directly. Release 1.2's figures are register skew 0.175 / 0.067 ns and 0.122 / 0.050 ns, mean insertion 1.556 /
0.684 ns and 1.641 / 0.722 ns, and SRAM skew 0.082 / 0.042 ns and 0.069 / 0.041 ns.

.. list-table:: Main ``156b54c`` against this round (``c0f4f72``)
   :header-rows: 1

   * - Figure
     - 120 MHz, 156b54c
     - 120 MHz, c0f4f72
     - 140 MHz, 156b54c
     - 140 MHz, c0f4f72
   * - Register skew, slow / fast
     - 0.151 / 0.053 ns
     - 0.151 / 0.053 ns
     - 0.142 / 0.046 ns
     - 0.141 / 0.046 ns
   * - Insertion to the registers, mean, slow / fast
     - 1.594 / 0.685 ns
     - 1.594 / 0.685 ns
     - 1.617 / 0.698 ns
     - 1.617 / 0.698 ns
   * - Skew over the SRAM clock pins, slow / fast
     - 0.061 / 0.018 ns
     - 0.061 / 0.018 ns
     - 0.072 / 0.027 ns
     - 0.072 / 0.027 ns
   * - Crosstalk bound, setup func / hold / setup shift
     - +0.518 / +0.036 / +0.056 ns
     - +0.518 / +0.036 / +0.055 ns
     - +0.119 / +0.037 / +0.132 ns
     - +0.119 / +0.037 / +0.131 ns
   * - Failing victims, slow / fast
     - 0 / 0
     - 0 / 0
     - 1 / 1
     - 0 / 1
   * - Clock nets over the average limit in RMS, slow / fast
     - 0 / 16, up to 160%
     - 0 / 12, up to 160%
     - 1 / 33, up to 189%
     - 1 / 27, up to 189%

On the 120 MHz macro the widening took four nets off the list (``clknet_2_3__f``, ``clknet_7_9_0``,
``clknet_7_13_0`` and the root net ``clk_root11996``, 101% to 129% before) and left the tree's timing as it was.
The 12 that remain are over for four reasons:

* six at a single Via1 cut on a driver's pin where no two-cut via lands within the rules, up to 122%
  (``clknet_4_2_0__00557_``);
* two at a two-cut Via1 carrying more than 0.8 mA (``clknet_2_1__f`` at 118%, ``clknet_2_2__f`` at 107%);
* two at a 0.2 um Metal2 piece that kept its taper (``clknet_2_0__f`` at 150% and
  ``clknet_7_3_0`` at 106%);
* two that the second round's layout did not have, a single Via2 cut (``clknet_3_0_0__00554_``, 160%) and a
  0.16 um Metal1 wire beside the pin (``clknet_8_7_0``, 160%).

.. code-block:: text

   fast clock: 12 nets over 100%, highest clknet_3_0_0__00554_ at 0.640 mA, 160% of 0.40 mA (Via2 1 cut at (517.92, 886.20))
   EM OPEN: every grid element and every net within its average limit at 105 C; 12 nets over the average limit in RMS

In the grade the widening took six nets off at the fast corner, 33 to 27. The highest, at both corners, is a
single Via2 cut on ``clknet_8_6_0`` (0.755 mA at the fast corner, 0.441 mA and 110% at the slow), which the
main build has as well. It is the only clock net over the stand-in at the slow corner, and the swap leaves the
cut single there.

.. code-block:: text

   slow clock: 1 nets over 100%, highest clknet_8_6_0_clk_root11775 at 0.441 mA, 110% of 0.40 mA (Via2 1 cut at (1239.36, 512.82))
   fast clock: 27 nets over 100%, highest clknet_8_6_0_clk_root11775 at 0.755 mA, 189% of 0.40 mA (Via2 1 cut at (1239.36, 512.82))
   EM OPEN: every grid element and every net within its average limit at 105 C; 28 nets over the average limit in RMS

The 120 MHz macro keeps every clock figure within 10% of release 1.2. In the grade the register skew at the slow
corner is 0.141 ns against 1.2's 0.122 ns, 16% over, and every other figure is within. The widening does not
move the tree's timing, so the cause is the one read in the second round (the late read-data registers behind
the sg13g2_buf_2 leaf drivers, against early leaves behind sg13g2_inv_16), and the balancing after routing was
not tried in this round. ``make crosstalk`` passes on the 120 MHz macro. On the grade it ends open on one data
victim at the fast corner (``net2390`` into ``rebuffer2382/A``, 0.655 V against 0.627 V), which the main
build has at both corners. Every timing bound under the doubled coupling holds in both grades, the shift-mode
reset recovery included (+0.055 and +0.131 ns).

Open after this round, each with its cause above: the single Via2 cuts that the swap leaves on the two
highest nets, the single Via1 cuts on pins too narrow for two cuts, the two
nets over 0.8 mA through two cuts, the pieces kept narrow beside data Metal2 (a two-sided widening does not fit
there), the Metal1 beside the pins of ``clknet_8_7_0`` and two of the grade's nets, and the grade's register skew.

The sign-off's LVS (``signoff run signoff/ambleside_fec.toml --only lvs --out build/signoff/lvs_only -j 4``)
passed on the GDS of this round's 120 MHz layout, 12 of 12 items in 700 s, the SRAMs taken as black boxes. Not
checked in this round: the kit's DRC on either layout and LVS on the grade's. The widened pieces passed the
router's rule check and its check for opens on both layouts, but the kit's deck did not see them.

Final DEFs of this round (SHA-256 of ``final/ambleside_fec.def``, commit ``c0f4f72``): 120 MHz
``398b9e2f830d7f3a4d473c10a84066985959c121ec4e0cc60c5bc47cc6855b28``, 140 MHz
``7d0c57a953f1c4a0ba0d80e5fcdb1d2bc3d3589563bdb8aa9aa58019d6fc35d9``.
