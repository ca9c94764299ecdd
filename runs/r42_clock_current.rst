r42: clock current at the drivers' pins and the 140 MHz grade's skew
====================================================================

Release 1.4 (run r40) left 20 clock nets of the 120 MHz macro and 29 of the grade over the average limit held
as the RMS stand-in at the fast corner, up to 158% and 227%, and the grade's slow register skew at 0.137 ns
against release 1.2's 0.122 ns. Release 1.5 is a metal-only ECO on release 1.4's layouts, so every change of
this run sits behind a setting in ``flow/settings.tcl`` that is off, and the default build gives release
1.4's final DEFs (``make base-def-check``, below).

Each layout of this record was built from nothing at 4 threads with the settings named in its column turned
on in a local edit of ``flow/settings.tcl``: the tapered layouts from commit ``9b15863``, those with moved
vias and balanced leaves from ``3b12f3f`` and the slower trunk edges from ``4653c59``. Each then had ``make
views``, ``make clock_report``, ``make crosstalk``, the sign-off's power check in an output folder of its own
(``signoff run ... --only power -D final=FOLDER``) and ``make em``. The experiments went to copies of the build
folder (``make BUILD=build/exp140 ...``), so that the tapered layouts stayed as they were while the kit's decks
ran on them.

Widened pieces at the trunk drivers
-----------------------------------

With ``clock_wide_tapers`` on, the router's 0.2 um pieces next to the trunk drivers' pins take the trunk's
0.4 um again after the via swap, as in r39.

.. code-block:: text

   driver tapers: 132 of 153 pieces beside trunk drivers widened on 93 nets     (120 MHz)
   driver tapers: 122 of 137 pieces beside trunk drivers widened on 85 nets     (140 MHz)

The sign-off command's own DRC and LVS ran on both tapered layouts together with its power check
(``signoff run signoff/ambleside_fec.toml --only power,drc,lvs -j 4 --out build/signoff/ambleside_fec``, and
the grade's configuration into ``build/signoff/ambleside_fec_140``). The widened pieces break no rule of the
kit's deck.

.. code-block:: text

   PASS  power        3 of 3 items passed, 255 s
   PASS  lvs          12 of 12 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 2437 s
           note: density was not checked

The grade's run passed the same three checks, its power in 253 s, LVS (12 of 12 items) in 1,259 s and DRC
(3 of 3) in 2,344 s.

Tapered layouts (SHA-256 of ``final/ambleside_fec.def``): 120 MHz
``2f03b29e64ac6f3ba3dcabe2ffaeb51b097617f440aa6a0fbcffab92b021d265``, 140 MHz
``a71ed1cd813d03c97a69870be96c8b259f987472f3ef0fe9b35dc99614cd763f``. Both checks take the SRAMs as black
boxes.

The widening took the nets over the stand-in at the fast corner from 20 to 13 on the 120 MHz macro and from
29 to 25 on the grade, with the worst at 158% and 227% as before. The 120 MHz macro's worst two, the level-2
trunk nets ``clknet_2_1__f`` and ``clknet_2_0__f`` behind ``sg13g2_buf_16``, keep their 0.2 um Metal2 piece,
because a data wire passes their pins closer than the widened piece's spacing, and they carry 0.948 and
0.905 mA, more than even the 0.4 um width (0.8 mA) takes. Nine of its 13 end at a single Via1 cut on a
driver's pin, seven of them behind ``sg13g2_buf_8`` leaf drivers and two behind ``sg13g2_inv_16`` trunk
drivers.

Two-cut vias moved along the pin
--------------------------------

Every buffer and inverter of the library has an output pin that takes two Via1 cuts somewhere, since each
has a finger at least 1.29 um long (``sg13g2_inv_4``) and the cuts lie 0.41 um apart, so no master needs to
be kept from the tree builder. The single cuts sit where the router's access point lies too near a finger's
end for the second cut on either side. On six of the seven ``sg13g2_buf_8`` drivers the point lies 0.23 um
above the bottom of a 0.6 um finger, and on both ``sg13g2_inv_16`` drivers in the 0.585 um finger at the
bottom of the pin. The seventh (``clknet_9_5__f``) has room on a bar of its pin, but its two-cut vias met
markers of the rule check. A second access point with its own cut would not help, since ``make em`` gives
each element of a ring the whole charge beyond it.

With ``clock_driver_via_shift`` on, such a cut becomes a two-cut via moved along the finger to the nearest
place where both cuts land on the pin, 0.005 to 0.41 um away, whose Metal2 still covers the access point. A
Metal2 piece inside the via's own metal joins it back, or, where the net's Metal2 already runs through the
new place, the via lands on that wire and the wire's end follows it. The router's small Metal1 stubs at the
old point go with it. The first build left 135 markers of the router's own check after the swap
(``Overlap``, ``DeadEnd``, ``Tie``), because the piece lay on a Metal2 wire of the same net and the old
point's stubs were left hanging. The swap's rounds had read only opens and loose patches, so they now also
read those kinds while the setting is on, and the moved via avoids them as described.

.. code-block:: text

   two-cut vias: 12616 of 13844 single cuts on clock nets swapped, 863 of them on the pins of 1210 clock drivers   (120 MHz)
   two-cut vias: 12970 of 14514 single cuts on clock nets swapped, 772 of them on the pins of 1241 clock drivers   (140 MHz)

Without the move, 666 and 611 driver pins had two cuts. On the 120 MHz macro the move took the nets over the
stand-in from 13 to 6:

.. code-block:: text

   fast clock: 6 nets over 100%, highest clknet_2_1__f_clk_root11996 at 0.948 mA, 158% of 0.60 mA (Metal2 0.20 um at (855.84, 935.76))

Of the six, two are the level-2 nets above, and a third level-2 net carries 0.840 mA through a two-cut Via1.
``clknet_7_3_0`` keeps a 0.2 um Metal2 piece at 0.614 mA, since it is a leaf net, which the widening leaves
alone, and ``clknet_9_5__f`` keeps its single cut. On ``clknet_4_3_0__00556_`` the moved Via1 made the Via2
stacked over the old point go back to its single cut, so the net's weakest element moved from the Via1 to
the Via2 (129%).

The grade's nets over the stand-in went from 29 to 20 with the move and the balancing below together, and
two stay over at the slow corner. Of the 18 that the report lists at the fast corner, none is left at a
single cut that the move could reach:

.. code-block:: text

   slow clock: 2 nets over 100%, highest clknet_9_6_0_clk_root11775 at 0.480 mA, 133% of 0.36 mA (Metal1 0.16 um at (1335.36, 292.74))
   fast clock: 20 nets over 100%, highest clknet_9_6_0_clk_root11775 at 0.818 mA, 227% of 0.36 mA (Metal1 0.16 um at (1335.36, 292.74))

* seven ``sg13g2_buf_16`` and ``sg13g2_inv_16`` trunk drivers carry 0.81 to 0.93 mA through a two-cut Via1;
* four nets leave the pin on a 0.16 um Metal1 wire of the router to a via beside the pin, up to 227%
  (``clknet_9_6_0``, ``clknet_10_28__f``, ``clknet_10_13__f``, ``clknet_3_1_0__00555_``);
* two single Via1 cuts on ``sg13g2_inv_16`` pins that have room for a second cut, which went back to one cut
  on a marker of the rule check (``clknet_3_0_0``, 204%, ``clknet_4_2_0__00557_``), and one single Via2;
* four 0.2 um Metal2 or Metal3 pieces that kept their width.

A slower edge at the trunk drivers
----------------------------------

``make em`` takes each transition as a triangle as wide as the driver's fastest edge, so the RMS current
falls with the square root of the edge time. On the tapered 120 MHz layout the four level-2 drivers as
``sg13g2_buf_8`` instead of ``sg13g2_buf_16`` gave 0.707 to 0.740 mA on the fast parasitics, against 0.747 to
0.948 mA, within the 0.8 mA of two cuts and the 0.4 um piece. ``clock_trunk_edges`` sizes down, after the
swap, each trunk driver over the trunk's 0.75 mA bound at its pin together with the drivers of the same
master beside it. It takes every clock at the full rate, and the routed wires with the fill read 5 to 7%
above the hand-off parasitics, so it found 24 nets of the 120 MHz macro and 40 of the grade, most of them
behind clock gates, which switch less in the workload (109 against 240 million transitions a second behind
the gate of ``clknet_4_3_0__00556_``). It stays off:

.. code-block:: text

   slow_register_skew     pass 0.242 ns over 5997 registers (at most 0.25)
   slow_sram_lead         FAIL u_edge_mem.u_edge2.g_256.u_macro/A_CLK leads by 1.004; ...
   slow setup wns_ns 0.184 tns_ns 0.000                                                   (120 MHz, 25 drivers sized)
   leaf drivers: 3 sized, register skew at slow 0.252 to 0.249 ns (target 0.120)          (140 MHz, 46 drivers sized)

The grade's register skew
-------------------------

On the tapered grade the slow register skew is 0.136 ns, from ``clknet_leaf_21__00556_`` behind an
``sg13g2_inv_16`` (1.561 ns) to ``clknet_leaf_26`` behind an ``sg13g2_buf_2`` (1.697 ns), both tails dense with
leaves 2 to 5 ps apart. With ``clock_balance_skew`` set for the grade, the routing stage times every register's
clock on the routed wires after the via swap and gives the latest leaf's driver, or else the earliest's, the
nearest other size that brings its registers into the spread without setting a new extreme there or on its
sibling leaves, until the target is met or no leaf moves. The nets of the sized drivers are then routed again
and their cuts doubled.

A first version sized on the routed wires before the fill and measured 0.141 to 0.129 ns there, yet the final
layout read 0.136 ns as before: the metal fill brings the grade's registers 40 to 50 ps later and changes the
extreme leaves (1.508 to 1.655 ns at the routing stage, 1.561 to 1.697 ns with the fill). The stage now draws
the fill for the measurement and takes it off before routing. Trials of the sizing alone on release 1.4's
final layout of the grade, timed without routing again, showed that a larger cell is not always earlier:
``clknet_leaf_316`` arrived 4 ps later behind ``sg13g2_buf_4`` than behind ``sg13g2_buf_2``. A version that
took the largest gain sized 16 drivers to ``sg13g2_buf_16`` and ``sg13g2_inv_16``, whose input load slowed
their sibling leaves, and the skew rose to 0.166 ns. Sizes are therefore tried nearest first and judged with
their siblings.

.. code-block:: text

   leaf drivers: 3 sized, register skew at slow 0.136 to 0.130 ns (target 0.120), earliest clknet_leaf_4__00556_, latest clknet_leaf_6__00555_
     clkbuf_leaf_26_clk_root11775 clknet_leaf_26_clk_root11775 sg13g2_buf_2 to sg13g2_buf_4
     clkbuf_leaf_21__00556_ clknet_leaf_21__00556_ sg13g2_inv_16 to sg13g2_inv_8
     clkbuf_leaf_26__00556_ clknet_leaf_26__00556_ sg13g2_inv_4 to sg13g2_inv_2

   slow_register_skew     pass 0.129 ns over 5997 registers (at most 0.25)

The target of 0.120 ns was not reached: the latest leaf left, ``clknet_leaf_6__00555_`` behind an
``sg13g2_inv_4``, gains nothing from another size without moving its siblings past the spread. The skew is 6%
over release 1.2's 0.122 ns, within the 10% asked.

Figures
-------

.. list-table:: 120 MHz macro
   :header-rows: 1

   * - Figure
     - Release 1.4 (r40)
     - Tapers
     - Tapers and moved vias
   * - Clock nets over the stand-in, fast (slow)
     - 20 (0), up to 158%
     - 13 (0), up to 158%
     - 6 (0), up to 158%
   * - Clock drivers with a two-cut via on the pin
     - 666 of 1,210
     - 666 of 1,210
     - 863 of 1,210
   * - Register skew, slow / fast
     - 0.152 / 0.050 ns
     - 0.152 / 0.050 ns
     - 0.152 / 0.050 ns
   * - SRAM lead, slow / fast
     - 0.848 to 0.917 / 0.368 to 0.383 ns
     - as 1.4
     - as 1.4
   * - Setup slow, hold fast (flow's final timing)
     - +0.380 / +0.118 ns
     - +0.380 / +0.118 ns
     - +0.380 / +0.118 ns
   * - Crosstalk bound: setup functional, hold, setup shift
     - +0.680, +0.061, +0.007 ns
     - +0.680, +0.061, +0.007 ns
     - +0.680, +0.061, +0.008 ns
   * - Cells, standard-cell area
     - 57,855, 960,355 um2
     - as 1.4
     - as 1.4
   * - Final DEF (SHA-256, first 12)
     - ``9bdd5ab8b61a``
     - ``2f03b29e64ac``
     - ``e73941094584``

.. list-table:: 140 MHz grade
   :header-rows: 1

   * - Figure
     - Release 1.4 (r40)
     - Tapers
     - Tapers, moved vias, leaves balanced to 0.120 ns
   * - Clock nets over the stand-in, fast (slow)
     - 29 (2), up to 227%
     - 25 (2), up to 227%
     - 20 (2), up to 227%
   * - Clock drivers with a two-cut via on the pin
     - 611 of 1,241
     - 611 of 1,241
     - 772 of 1,241 after the first swap
   * - Register skew, slow / fast
     - 0.137 / 0.044 ns
     - 0.136 / 0.044 ns
     - 0.129 / 0.044 ns
   * - SRAM lead, slow / fast
     - 0.786 to 0.864 / 0.341 to 0.371 ns
     - 0.786 to 0.864 / 0.342 to 0.371 ns
     - 0.786 to 0.864 / 0.342 to 0.371 ns
   * - Setup slow, hold fast (flow's final timing)
     - +0.389 / +0.113 ns
     - +0.389 / +0.113 ns
     - +0.389 / +0.113 ns
   * - Crosstalk bound: setup functional, hold, setup shift
     - +0.231, +0.036, +0.182 ns
     - +0.231, +0.036, +0.181 ns
     - +0.232, +0.037, +0.163 ns
   * - Cells, standard-cell area
     - 58,456, 975,559 um2
     - as 1.4
     - 58,456, 975,545 um2
   * - Final DEF (SHA-256, first 12)
     - ``36ba443076d8``
     - ``a71ed1cd813d``
     - ``e4a29955a2ab``

Every layout of the tables kept its noise victims of release 1.4, which ``make crosstalk`` reports as open
kinds, and passed every item of the clock report. The full hashes of the last columns are
``e73941094584ce781629d3920f95f6cc240e6d2982c16c643fea4c9af8e69287`` and
``e4a29955a2abad7b239fda78ee18c0b78d7577a34b2d691e3aee285d59340312``.

Not checked and open
--------------------

* The sign-off's DRC and LVS also ran on the grade's layout with moved vias and balanced leaves
  (``e4a29955a2ab``, its GDS merged from that DEF as ``make gds`` does), with ``--only drc,lvs`` and
  ``-D final=build/exp140/final``: DRC 3 of 3 items passed in 1,920 s, LVS 12 of 12 in 953 s. The 120 MHz
  macro's layout with moved vias did not go through the kit's deck, only through the router's rule check and
  its check for opens and wiring in every round. The settings' own timing came from the flow's final report
  and ``make crosstalk``, not from the sign-off's timing checks.
* The moved vias were not built on the grade without the balancing, so the grade's column gives both
  together. The balancing was not tried on the 120 MHz macro, whose skew is within 10% of release 1.2's.
* Not entered in any build: the balancing's step back when the whole spread ends wider, and the widening's
  restore of every piece when markers are left.
* Open, each with its cause above: the level-2 nets of the 120 MHz macro over 0.8 mA and their narrow
  pieces beside a passing data wire, the grade's trunk drivers over 0.8 mA through two cuts, the router's
  0.16 um Metal1 wires from a pin to a via beside it, the Via2 stacked over a moved Via1 that goes back to
  one cut, and the single cuts that markers of the rule check send back. A load bound on the few drivers
  over 0.8 mA was not tried again in this run.

With every setting of this run off, ``make base-def-check`` rebuilt both grades at 8 threads from commit
``c6f4a6f``, and again from ``17384d7`` after the last note in the settings, and matched release 1.4's final
DEFs:

.. code-block:: text

   build/final/ambleside_fec.def: OK
   build/grade_140/final/ambleside_fec.def: OK
