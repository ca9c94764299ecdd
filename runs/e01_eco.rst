e01: the release 1.5 change by spare cells
==========================================

``make eco`` took status bit 13 ``phase_limit`` into release 1.3's final layouts of both grades
(``/var/cache/ambleside/rel13_120`` and ``rel13_140/grade_140``, given as ``ECO_BASE_120`` and ``ECO_BASE_140``)
at 3 threads, while the layouts of release 1.4 were still being built. The implementation notes describe the
change. Four tries led to the stage as committed.

The first try ran the detailed router with its top layer at Metal3, to keep the new wires low. The router then
routed anew every net with wire above Metal3 and was stopped after 11 minutes:

.. code-block:: text

   [WARNING DRT-9675] 10288 nets have wire above the top routing layer and are routed anew.
   detailed routing: 23466 violations

The second kept the base's layer range, held the touched nets to Metal2 and Metal3 and routed them first. It
routed in 5 s with no violation, but the flow's limits report found the clock leaf and the scan-enable buffer at a
fanout of 9 against the library's 8, and 89 nets differed from the base, so that nine masks changed. Clock, reset
and scan enable are now taken from the nearest net with a load to spare.

The third also held every other net to the layers it had below Metal4. That moved far more wire (4,247 changed
Metal1 shapes against 72 without it), so it was dropped. The fourth, as committed, routes the touched nets among the old
wires instead of first and avoids tap nets that the base routes above Metal3. The sign-off's ``electrical`` check
then found ``long_run13350`` at a fanout of 9 on the status strobe, so every tapped net is now held to the limit
too.

.. list-table:: Last run of each grade against its base
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 120 base
     - 120 ECO
     - 140 base
     - 140 ECO
   * - Registers (synthesis)
     - 5,997
     - 5,998
     - 5,997
     - 5,998
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted (``frozen``)
     -
     - 85
     -
     - 124
   * - Scan chain 0
     - 749
     - 750
     - 749
     - 750
   * - Masks changed
     -
     - 9
     -
     - 9
   * - Setup slack, func, slow / typ / fast (ns)
     - 1.571 / 2.441 / 2.928
     - 1.571 / 2.441 / 2.928
     - 0.448 / 1.918 / 2.179
     - 0.448 / 1.918 / 2.179
   * - Hold slack, func, slow / typ / fast (ns)
     - 0.322 / 0.198 / 0.114
     - 0.322 / 0.198 / 0.114
     - 0.292 / 0.190 / 0.105
     - 0.292 / 0.190 / 0.105
   * - Setup slack, shift, slow / typ / fast (ns)
     - 0.401 / 1.694 / 2.403
     - 0.401 / 1.694 / 2.403
     - 0.260 / 1.607 / 2.361
     - 0.260 / 1.607 / 2.361
   * - Hold slack, shift, slow / typ / fast (ns)
     - 0.322 / 0.198 / 0.114
     - 0.322 / 0.198 / 0.114
     - 0.293 / 0.191 / 0.105
     - 0.293 / 0.190 / 0.105

The base figures are those of the release sign-off of run r35. The ECO's come from ``make eco-signoff`` with
``ECO_CHECKS=slack,electrical,clocks,routing,antenna``, which passed on both grades, and the ECO moved no slack by
more than 0.2 ps. These timing runs were made on the layouts before the fill fix below, which moved a few of the
displaced wires. At 120 MHz ``slack`` and ``electrical`` were run again on the final layout and passed with the
same figures to the nearest picosecond (setup 0.401 ns in shift at the slow corner, hold 0.114 ns at the fast one).
The worst new path, in the flow's own extraction at the slow corner, runs from ``u_timing.integrator[5]`` through
the filter's sum and the clamp test into ``spare_8_or2_0``, ``spare_8_mux2_0`` and the flag's D pin, with 1.588 ns
of slack at 120 MHz (from ``u_timing.integrator[4]``, 0.988 ns, in the grade). The flag's run across the band to
``m_axis_tdata[13]`` is not the worst path into that register.

``make eco-signoff`` with its default checks passed ``frozen``, ``equiv`` and ``rtl`` on both grades, at 120 MHz
as follows, and the figures of ``frozen`` in its report are those of the table:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 124 s
   PASS  frozen       4 of 4 items passed, 140 s
   SIGNOFF PARTIAL ambleside_fec_eco (not signed off): 3 passed; not run: lock, design, bench, ...

``make eco-masks`` passed on both grades, with differences on Metal1 to Metal5 and Via1 to Via4 only, and
``make eco-masks-fault`` saw it fail on a copy with one inverter moved by a site. ``make eco-spares`` passed with
the six used cells listed, 52 registers at 120 MHz and 22 in the grade counted as exceptions beside the two
modules drawn on, and no register beyond reach of any module. The scan shift simulation (``make scan-sim`` on
each ECO netlist) passed on both grades with chains of 750, 749 (six times) and 750 flops.

The released bench and cases, run on the patched RTL (``ECO_CHECKS=design,bench``), fail in one run only, as they
must, since the change is seen there:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 16 s
           fail run/test=extremes: BENCH FAIL test=extremes: 6 mismatches, after: MISMATCH edge 24528:
           word 16 is 0x00002043 tlast 1, expected 0x00000043 tlast 1

All six mismatches are bit 13 of a status word whose correction the loop filter clamps, so the bench changes
under ``eco/`` must give ``extremes`` new expected status words.

The kit's decks through the sign-off command (``ECO_CHECKS=drc,lvs``, 120 MHz only, 53 minutes at 3 threads)
passed LVS and failed DRC on four fill markers:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1088 s
   FAIL  drc          3 of 4 items passed, 2692 s
           fail rule/M4Fil.c: 4 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um' at
           (231.58, 477.54) in ambleside_fec, (231.58, 476.98) in ambleside_fec, (481.64, 262.72) ...

The stage had taken the fill off Metal1 to Metal3 only. The router does not see fill, and wires that it moved to
make room for the new ones climbed to Metal4 beside fill squares left in place. The stage now takes the fill off
Metal1 to Metal5 and puts it back with the base's rules, which changes no further mask, since Metal4 and Metal5
change in both grades anyway. On the new layouts the kit's metal fill table alone (``run_drc.py
--table=metalnfiller``) found nothing on either grade, and the ``frozen``, ``equiv`` and ``rtl`` checks and the
mask, spare and scan checks were run again with the results above. The whole DRC deck has not been run again.

Not run on these layouts: the full sign-off, the 140 MHz grade's DRC and LVS, gate-level simulation, coverage and mutants on the patched RTL and
a patched bench (the bench changes are not part of this run), the project's crosstalk, current and clock reports,
and the hand-off views.
