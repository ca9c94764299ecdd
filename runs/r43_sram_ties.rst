r43: tied SRAM inputs within 10 um
===================================

Each SRAM has 129 inputs held high by tie cells: the byte masks ``A_BM[63:0]`` and ``A_BIST_BM[63:0]`` and
``A_DLY``. ``make ties`` holds them to the registers' tie reach of 10 um, and in release 1.4 (run r40) 1,025 of the
1,032 lay beyond it in the 120 MHz macro (59.4 um at most, 15.3 um median) and 1,026 in the grade (57.5 um,
15.5 um), each on a tie cell of its own that legalization and the later repairs had pushed away. Two of those
nets were noise victims: ``net10521`` into ``A_BIST_BM[5]`` of ``u_post3`` at 120 MHz (0.233 V against the
SRAM's 0.216 V) and ``net10916`` into ``A_BM[56]`` of ``u_post2`` in the grade (0.288 V). This run places those
ties beside their pins behind two settings, ``macro_pin_halo`` and ``sram_tie_reach``, which stay off because
release 1.5 is a metal-only ECO on release 1.4 and the rows they add are not release 1.0's. Every layout was built from synthesis at 4 threads with the
settings turned on in an uncommitted edit (``macro_pin_halo`` 4.5, ``sram_tie_reach`` 10.0,
``sram_tie_fanout`` 2), then ``make ties TIES_OPEN= clock_report crosstalk check footprint spares`` ran on it.

Causes
------

The 6 um halo cuts whole rows, so the first row beside a pin edge starts 8.3 um (``u_post2``) to 9.7 um (the
edge memories) from it. A tie output sits 1.2 or 2.5 um into its row, so no site on any macro lies within 10 um
of a pin: the nearest is 9.6 to 12.4 um away. The distance is fixed by the rows, whatever the placement does.

With one tie a pin, 129 ties a macro compete for that row with the read registers, the SRAM input buffers and
the clock leaves, and legalization and the repairs moved them out to 60 um. Their nets then ran beside data
wires for tens of microns, which is how two of them became victims.

The earlier attempts found that ties held beside the pins before the clock tree made the tree builder bring
every register's clock about 0.3 ns later. This run shows that the tree builder does that for any change of the
placement it is given. In attempt 3 below the ties were placed after the tree, and only the spare modules
moved before it, yet the tree's latency, 738 to 1,679 ps before, became 923 to 1,867 ps. The reset recovery is
bounded at 4.0 ns from the clock's mean arrival, so a later tree takes its margin directly (attempt 2 ended at
-0.124 ns on ``rst_n`` to ``u_estimator.round_magnitude[10]``).

Fix
---

* ``macro_pin_halo`` (4.5 um) narrows the halo along each macro's pin edge over the macro's width. The floorplan
  brings back the row pieces between 4.5 and 6 um, one a macro, and the corners keep the full halo. The first
  row then starts 4.5 to 6.0 um from the pins and a tie output lies 6.6 to 7.9 um from them. The floorplan's
  macro rules and the keep-out check take the narrower halo along the pin edges.
* The grid stage gives those rows their Metal1 rails and takes the rows out again, so placement, legalization
  and the clock tree see the rows of release 1.0. In both grades the placed layout and the tree are exactly
  release 1.4's (the same component section of ``6_placed.def``, the same latency, 725.4 to 1,653.8 ps and
  803.2 to 1,666.2 ps). The pin placer reads the rows, so the 120 MHz floorplan then copies release 1.0's pins
  from the footprint, as the grade always does.
* On the built tree (``flow/sram_ties.tcl``), the rows come back empty and the repair's 1,032 ties go. ``A_BIST_BM[i]``
  and ``A_BM[i]`` lie 1.375 um apart, so one tie serves both where a site reaches both, which leaves 65 ties a macro
  (520 in all). Each tie takes the free site nearest its pins, left to right along the edge, and it and its net are
  kept from the later repairs. No register or clock cell is moved for them.
* The rest of each row piece is then blocked, so the repairs after the tree place their cells as they did
  without the pieces (attempt 5 shows why).
* ``make ties`` holds each tied SRAM input to its level in ``sram_tied_levels`` and lets the pins of one macro
  share a tie up to ``sram_tie_fanout`` and the library's fanout limit of 8, with nothing else on the net, no
  buffer, and every pin within 10 um of the tie's output.

.. code-block:: text

   floorplan: 8 row pieces along the pin edges, 4.5 um from the macros
   tied SRAM inputs: 520 tie cells of their own, 512 of them shared, 1032 of the repair's removed
   ties: 1032 tied SRAM inputs on 520 tie cells (512 shared, at most 2 pins, limit 2), bound 10.0 um, distance largest 8.8 um, median 7.9 um; 0 beyond the bound, 0 behind buffers

Attempts
--------

.. list-table:: Attempts (120 MHz unless named; tree latency at the tree stage, release 1.4: 725 to 1,654 ps)
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - each macro moved toward its pins onto the row grid (outer ones 3.74 um), pairs sharing a tie, ties held
       beside the pins at legalization
     - every SRAM input within 10.0 um, 520 ties, no tie-net victim, bounds held; tree 826 to 1,707 ps; but the
       read channels shrank to 79.3 um and ``make check`` failed them
   * - 2
     - outer macros moved no further than the inner ones, so the channels keep 80 um; the edge memories' tie
       outputs then lie 9.4 um from their pins, so each pin needs a tie of its own (712 ties, some mirrored to fit)
     - ``make check`` failed ``macro_stacks`` (outer macros off the core edge); tree 1,024 to 1,974 ps; shift
       recovery -0.124 ns at the final timing
   * - 3
     - on attempt 2's floorplan, ties placed on the built tree with no row kept for them
     - fixed spare cells filled the only row within reach of two pins; keeping the spare modules off that row gave a
       tree of 923 to 1,867 ps
   * - 4
     - ``macro_pin_halo`` 4.5, the rows blocked from the floorplan on, ties placed on the built tree
     - 520 ties, all within 8.8 um; 120 MHz tree 764 to 1,713 ps, bounds held, register skew 0.197 ns at slow; grade
       tree 924 to 1,841 ps, functional setup bound -0.084 ns (12 ends) and shift recovery -0.302 ns (927 ends)
   * - 5
     - as 4, with the rows out of the layout from the grid stage until the tree stands
     - trees and placement exactly release 1.4's, every SRAM input within 8.8 um in both grades; 120 MHz bounds
       +1.018, +0.010, +0.031 ns; grade functional setup bound -0.062 ns (7 ends)
   * - 6
     - as 5, the free parts of the row pieces blocked once the ties stand (committed)
     - results below

Two layouts built while trying rows kept for the ties stopped at the routing stage's final check on one ``Tie``
marker of the router on a clock net, away from the ties. The clock via swap reads only ``LoosePatch`` and
``Open`` markers from the router's own check. Reading ``Tie`` markers too cleared it, but it also changes the
swap on release 1.4's layout (four more markers in its first round), so that change was not kept.

Result
------

.. list-table:: Release 1.4 (run r40) against this run's attempt 6, settings on
   :header-rows: 1

   * - Figure
     - 120 MHz, r40
     - 120 MHz, r43
     - 140 MHz, r40
     - 140 MHz, r43
   * - Tied SRAM inputs beyond 10 um (largest, median distance)
     - 1,025 (59.4, 15.3 um)
     - 0 (8.8, 7.9 um)
     - 1,026 (57.5, 15.5 um)
     - 0 (8.8, 7.9 um)
   * - Tie cells of the SRAM inputs
     - 1,032
     - 520
     - 1,032
     - 520
   * - Tie-net victims (``make crosstalk``)
     - 1 (``net10521``, slow)
     - 0
     - 1 (``net10916``, slow and fast)
     - 0
   * - Failing victims, functional slow / fast, shift slow / fast
     - 2 / 2, 0 / 1
     - 1 / 2, 0 / 0
     - 2 / 2, 0 / 0
     - 0 / 1, 0 / 0
   * - Bound: setup functional, setup shift, hold (ns)
     - +0.680, +0.007, +0.061
     - +0.846, +0.150, +0.037
     - +0.231, +0.182, +0.036
     - +0.265, +0.213, +0.045
   * - Final timing, setup slow / hold fast (ns)
     - +0.380 / +0.118
     - +0.502 / +0.120
     - +0.389 / +0.113
     - +0.398 / +0.113
   * - Register skew slow / fast (ns)
     - 0.152 / 0.050
     - 0.159 / 0.048
     - 0.137 / 0.044
     - 0.130 / 0.041
   * - SRAM clock lead slow / fast (ns)
     - 0.848 to 0.917 / 0.368 to 0.383
     - 0.848 to 0.921 / 0.366 to 0.393
     - 0.786 to 0.864 / 0.341 to 0.371
     - 0.789 to 0.860 / 0.343 to 0.369
   * - Global route overflow, router DRC, antennas
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Cells placed, standard-cell area
     - 57,855, 960,355 um2
     - 57,313, 957,190 um2
     - 58,456, 975,559 um2
     - 58,234, 972,451 um2

The tie nets are gone from the victims, the ties fell from 1,032 to 520, and every bound holds in both grades.
``make crosstalk`` ends open on glitches into data alone in both grades, as release 1.4's grade did, and neither
grade has a victim in the shift mode. The 120 MHz hold bound is lower than release 1.4's (+0.037 against +0.061 ns,
on ``u_ingest.write_data[43]`` into ``A_DIN[43]`` of the history SRAM) and its register skew at the slow corner is
5% higher. The cells fall by 542 and 222, mostly the 512 ties that the pairs save.

In attempt 5 the row pieces stayed open after the ties, and the repairs after the tree filled them. The grade's
functional setup bound under doubled coupling then ended at -0.062 ns on seven paths from the edge read registers
(``u_edge_mem.rdata[43]``) into ``u_lane[7].u_node.min2``. Their nominal slack was +0.315 ns and the doubled
coupling took 0.377 ns of it. Under the bound the launching register's clock arrived at 1.949 ns and the
capturing one's at 1.472 ns. Blocking the pieces took that bound to +0.265 ns, but which of the repairs' cells in
them cost it was not traced.

With the settings on, ``make footprint`` fails on both grades on the eight row pieces, which are not among release
1.0's rows (pins and die are unchanged). ``make check`` (keep-outs at 4.5 um along the pin edges, macro stacks,
read channels) and ``make spares`` pass. ``make ties`` with the settings off, as committed, fails on these layouts
(1,024 pins on a shared tie net), and release 1.4's layout gives the same open result as before (1,025 far).

Checks seen failing
-------------------

``make ties`` was run on copies of attempt 5's 120 MHz final DEF, each with one fault put in by hand:

.. code-block:: text

   A_BIST_BM[1] of u_post0 moved onto the net of A_BM[0]'s tie: 3 on a tie beyond its fanout, 1 beyond the bound, FAIL
   the tie of A_DLY of u_post0 made an sg13g2_tielo: A_DLY is held at 0, not 1, FAIL
   the first tie of u_edge0 moved 6 um along its row: 2 SRAM inputs beyond the bound (14.0 and 12.6 um), FAIL

The floorplan check's keep-outs and macro rules were run on the grade's layout after global routing, once with
``macro_pin_halo`` 4.5 (both pass) and once with it at 0, where they fail on the eight row pieces and the 1,892
cells within 6 um of a macro:

.. code-block:: text

   macros_legal             FAIL row ROW_PIN_u_edge_mem.u_edge0.g_256.u_macro_316 enters the halo of u_edge_mem.u_edge0.g_256.u_macro; ...
   keep_outs                FAIL 1892 cells inside a halo of 6.0 um

Not run or not checked
----------------------

No sign-off run, kit DRC or LVS, ``make em``, scan simulation or view check was made on these layouts. Pin access
to the SRAMs with the narrower halo was judged by the router alone (no overflow, no marker). The tree builder's
shifts were not traced beyond the cells it chose (a weaker pair of inverters from the clock port to the root, and
deeper SRAM branches). ``make base-def-check`` passed on the 120 MHz macro with the settings off, as committed;
the grade's was not run. The bad copies of the final DEF were made in the build folder and are not kept.
