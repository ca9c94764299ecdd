e03: the release 1.5 change with every other net held
=====================================================

This run made both grades' ECO layouts again on release 1.4's signed-off bases (final DEF 9bdd5ab8 at 120 MHz and
36ba4430 in the grade), with ``make THREADS=3 eco ECO_BASE_120=... ECO_BASE_140=...``. The spare cells, taps and
connections are those of the ECO made on the same bases before this run, and only the routing changed.

Cause
-----

The ECO stage destroys the wires of the 20 nets that the change touches and routes them again. The detailed
router then ripped up neighbours to make room and routed them anew as well, and nothing held them. A net-by-net
comparison of the DEF files found 491 other nets with changed wiring at 120 MHz and 579 in the grade, 244 and 275
of them clock nets, the root among them. The rerouted clock nets came back with the router's single cuts, so the
clock rule's two-cut vias were lost. Every Metal4, Via3, Via4 and Metal5 difference came from these nets, and
metal fill put back on Metal4 and Metal5 moved a few dozen more squares.

The new ``make eco-nets`` (``eco/stage/net_check.py``) failed on those layouts:

.. code-block:: text

   net_check: clock net clknet_leaf_1__00559_ of the change, two-cut vias 9 -> 0
   net_check: two-cut vias on clock nets, base 12600, eco 11825
   net_check: 491 other nets with changed wiring, 244 of them clock nets
   net_check: FAIL, 491 nets beyond the change were routed again
   net_check: FAIL, the clock nets lost 775 two-cut vias

The grade gave 579 nets, 275 of them clock nets, and 13,049 against 12,148 vias.

Fix
---

Before the detailed route every routed net outside the change is made special, which the router takes as fixed
wiring, and after it those nets become ordinary again. Their wires are never written, so they leave the stage
exactly as in the base. A first try also copied the shapes into special wires, and the rule check then saw every
cut twice (454,410 cut markers). The clock rule's via swap (``swap_clock_vias``) then runs, and it only sees the
change's clock net, since every other clock net is special at that point. The router's top layer is Metal3,
because the long flag net had jogged onto Metal4 and Metal5 under the base's range. Metal fill comes off and goes
back on Metal1 to Metal3 only.

A check that the hold is exact was made first on the 120 MHz base. Every net was held and released, and the DEF
written from the result had the base's SHA-256.

Results
-------

.. list-table:: Before (ECO of the same bases without the hold) and after
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 120 MHz before
     - 120 MHz after
     - 140 MHz before
     - 140 MHz after
   * - Other nets with changed wiring
     - 491
     - 0
     - 579
     - 0
   * - of them clock nets
     - 244
     - 0
     - 275
     - 0
   * - Two-cut vias on clock nets (base 12,600 and 13,049)
     - 11,825
     - 12,603
     - 12,148
     - 13,051
   * - Two-cut vias on the change's clock net (base 9 and 6)
     - 0
     - 12
     - 0
     - 8
   * - Changed masks
     - 9
     - 5
     - 9
     - 7

``make eco-nets`` now passes on both grades, with the 20 nets of the change as the only ones whose wiring
differs. The change's clock net (``clknet_leaf_1__00559_`` and ``clknet_leaf_5__00559_``) has more two-cut vias
than in the base, 12 of 13 and 8 of 12 single cuts having been swapped. Its driver's pin keeps a single cut, as
in the base.

.. code-block:: text

   mask_check: 5 masks changed: Metal1, Metal2, Via1, Via2, Metal3
   mask_check: pass, only metal and via masks changed

The grade changes Via3 and Metal4 too, two cuts and three shapes, because the tie net ``spare_16_low_1``, which
the used spares' inputs leave, has a 7.6 um hop on Metal4 in the base and the router takes the whole net up
again on Metal2 and Metal3. The fill put back on Metal1 to Metal3 still differs from the base's over the whole
block (2,558 Metal2 fill shapes at 120 MHz), which adds no mask but many shapes.

Stage timing in the flow's own extraction, both modes together:

.. list-table:: ECO stage slack (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Setup / hold, slow
     - 0.380 / 0.251
     - 0.389 / 0.257
   * - Setup / hold, fast
     - 2.439 / 0.118
     - 2.224 / 0.113
   * - Worst new path, slow corner
     - u_timing.proportional[0] to spare_8_flop_0, 1.950 ns
     - u_timing.integrator[4] to spare_8_flop_0, 1.077 ns

Other checks
------------

The mask check now passes a change only on the metal and via masks (Metal1 to Metal5, Via1 to Via4, TopVia1,
TopMetal1, TopVia2 and TopMetal2). Before, it ranked masks by their order in the kit's layer table, which lists
PLDD and isoNWell after Metal1, and passed a box on either. ``make eco-masks-layers`` builds small GDS pairs that
differ by one box and now gives:

.. code-block:: text

   eco-masks-layers: a box on PLDD: mask check fail, as it must
   eco-masks-layers: a box on isoNWell: mask check fail, as it must
   eco-masks-layers: a box on Metal2: mask check pass, as it must

``make eco-base-check`` runs ahead of the ECO stage and compares the base's final DEF with
``signoff/base_def.sha256``. It failed on this clone's own bases, built at 3 threads, and on a copy of the
release's 120 MHz DEF with one comment line added, and passed on the release's bases:

.. code-block:: text

   eco-base-check: FAIL, build/final/ambleside_fec.def has e9baae04...6272a9, the release has 9bdd5ab8...674a5f
   eco-base-check: FAIL, build/grade_140/final/ambleside_fec.def has 17e529f9...ebb4ad, the release has 36ba4430...104db8
   eco-base-check: FAIL, /tmp/f3/final/ambleside_fec.def has f06cdee6...92a514, the release has 9bdd5ab8...674a5f

The hash file lists no GDS, so only the DEF is checked.

The router's own rule check (``drt::check_drc`` on the final database of each ECO, every net ordinary) found no
marker on either grade, the same as on the bases. The kit's DRC deck has not run on these layouts.

The sign-off command's frozen check passed on both grades' new layouts (``--only frozen`` at 3 threads, own output
folders ``e03_frozen_120`` and ``e03_frozen_140``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 113 s      (120 MHz)
   PASS  frozen       4 of 4 items passed, 109 s      (140 MHz)

``--only equiv,rtl`` passed on the 120 MHz layout (folder ``e03_equiv_120``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 35 s
   PASS  rtl          6 of 6 items passed, 64 s

Not run
-------

The rest of the sign-off command on either ECO configuration (equiv and rtl of the grade, DRC, LVS and the
others), the views, and the project's layout checks of the new ECO layouts (crosstalk, em, ties, spares,
clock_report, footprint) were not run in this run. They must run again on these layouts, since every check made
before this run saw layouts whose other nets had moved. doc/release_1.5.rst does not exist yet.

Two weaknesses stay. The grade's tie net ``spare_16_low_1`` is routed again in full, which costs Via3 and Metal4.
The router also warns that ``eco_phase_limit_far`` leaves the layers that ``set_net_routing`` gives it (Metal2 and
Metal3), since its pins are reached on Metal1.
