e02: the release 1.5 change on the layouts after the clock rule and noise fixes
==============================================================================

This run tried the joined ECO (stage, bench and configurations) on a base built from the sources after the clock
tree rule and the noise fixes (``0e4371d``), before release 1.4 had its final layouts. Both grades were built with
``make THREADS=3 final``, so their DEF files are not the release's, which are built at 8 threads. Then ``make
THREADS=3 eco`` made both grades' ECO layouts on those bases.

The first try stopped in the ECO stage, because the base now keeps its reset distribution as dont_touch nets:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net12756

The stage lifted the flag only on the net that a pin left. It now lifts it on the net that the pin joins too, for
the edit alone, and sets it again, so the flag's RESET_B joins a leaf net of the reset distribution and that net
stays kept. The second try made both grades, as follows.

.. list-table:: ECO stage of each grade (``build/eco/reports/eco_cells.txt``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Spare modules used
     - spare_8 at 52.7 um, spare_16 at 53.1 um
     - spare_8 at 68.4 um, spare_16 at 96.4 um
   * - Reset net joined
     - net12756 (rebuffer12777)
     - net6840 (rebuffer6840)
   * - Scan position of the flag
     - after u_timing.correction[2]
     - after u_timing.integrator[3]
   * - Setup / hold slack, slow (ns)
     - 0.443 / 0.281
     - 0.380 / 0.265
   * - Setup / hold slack, fast (ns)
     - 2.463 / 0.118
     - 2.228 / 0.113
   * - Worst new path, slow corner
     - u_timing.proportional[1] to spare_8_flop_0, 1.932 ns
     - u_timing.integrator[4] to spare_8_flop_0, 1.098 ns
   * - Masks changed
     - 9 (Metal1 to Metal5, Via1 to Via4)
     - 9 (Metal1 to Metal5, Via1 to Via4)

The stage uses the same six spare cells in each grade as in run e01. The slack figures are the stage's own, from
the flow's extraction.

The sign-off command on each ECO configuration, with ``--only frozen,equiv,rtl,design,bench`` at 3 threads, passed
on both grades. The bench ran the patched bench with the new cases beside their released companions on the
patched RTL, from the ECO's design description in ``build/eco_source``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 134 s
   PASS  frozen       4 of 4 items passed, 150 s
   figures: bench_latency_cycles=12160 bench_codeword_cycles=12288

The 140 MHz grade gave the same items and figures. ``make eco-views`` made the hand-off views of both ECO layouts,
and both ECOs' feed points equal the committed ones, so the ECO configurations' ``[[rebuilt]]`` entries hold. ``make
eco-signoff-scripts`` then ran the project's checks on the 120 MHz ECO layout. ``footprint``, ``ties``,
``clock_report``, ``eco-spares``, ``eco-masks`` and ``eco-masks-fault`` passed (the last one by seeing the mask
check fail on a copy with an ``sg13g2_a22oi_1`` moved by 0.48 um, on Activ, GatPoly, Cont and pSD). ``em`` could
not run, since no whole sign-off of the ECO configuration had left its power figures, and ``crosstalk`` failed.

The crosstalk failure is the base's. ``make crosstalk`` on the base of this run fails with the same twelve
glitches on the same nets, to the millivolt but one. They are the data victims of the crosstalk row of
``tb/pending``, and a clock victim into the BIST clock pin of ``u_posterior_mem.u_post2`` in both modes, which that
row does not name. The timing under the bound moved by at most 3 ps (shift, slow, setup: +0.043 ns on the base,
+0.046 ns on the ECO).

At 140 MHz ``footprint``, ``ties`` and ``clock_report`` passed on the ECO layout and ``crosstalk`` ended open,
every miss of the kind ``glitch-data`` that the crosstalk row of ``tb/pending`` holds. Sources from main with the
noise analysis fixes (``59e22a5``) were joined while that check ran, so its spare and mask checks rebuilt the grade's
base and ECO first. That ECO took the same cells and nets, with a slow setup slack of 0.380 ns and a fast hold slack
of 0.113 ns, and ``eco-spares``, ``eco-masks`` and ``eco-masks-fault`` passed on it, with nine masks again and 22
registers counted as exceptions beside the two modules drawn on (51 at 120 MHz).

The kit's DRC deck through the sign-off command (``--only drc`` at 3 threads, 120 MHz, 48 minutes) passed on the
ECO layout with the fill fix of run e01:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2858 s
           note: density was not checked

The 120 MHz base was then rebuilt from those sources too (``make THREADS=3 ECO_GRADES=120 eco``, from the clock tree
stage on). Its ECO took the same cells and nets again, with slow setup and hold slack of 0.459 and 0.250 ns, fast
hold slack of 0.119 ns and nine masks. The sign-off command with ``--only frozen,equiv,rtl,design,bench`` passed again
on both grades' ECO layouts from these bases, with the same items and figures as above.

``make ci-eco`` passed in 71 s: the patched model's tests, the committed cases against the patched generator,
exactly the five new cases and ``extremes`` failing alone on the released RTL, each on ``phase_limit``, and the
twelve runs on the patched RTL. ``make eco-bench-netlist`` gave the same failures on this run's 120 MHz base
netlist, and the patched bench passed its twelve runs on the 120 MHz ECO's final netlist (now ``make
eco-bench-layout``, 2 min 12 s).

The base's CI step ``make base-def-check`` was seen to fail on the committed file, whose lines are not yet hashes,
and on a file with one digit of the right hash changed, and to pass with the right hash.

Not run in this run: the whole sign-off of either ECO configuration, ``em``, the sign-off's gate-level
simulation, coverage and mutants on the patched RTL (the ECO bench's notes have the last two), LVS of either grade,
the 140 MHz grade's DRC, and ``make signoff`` from a clean checkout.
