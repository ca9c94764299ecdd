r59 and r60: make signoff at release 2.1's commit, and the release bars
=======================================================================

Run r59 is ``make signoff`` in a clean clone of commit ``a48fdd1``, the release commit, with ``build`` linked to an
empty folder. It rebuilt both grades from nothing at 8 threads, ran the sign-off command on both side by side at
7 threads each, and then the project's checks. Both final DEFs equal run r58's and the hashes in
``signoff/base_def.sha256`` (``a4a4ed8c...``, ``24d94913...``).

.. code-block:: text

   ambleside_fec: PASS  drc          3 of 3 items passed, 1714 s
   ambleside_fec: PASS  record       18 of 18 items passed, 0 s
   ambleside_fec: SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   ambleside_fec_140: PASS  drc          3 of 3 items passed, 1892 s
   ambleside_fec_140: PASS  record       18 of 18 items passed, 0 s
   ambleside_fec_140: SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults
   clock_report: OPEN, every failed item is named open: slow_skew_to_1.2 fast_skew_to_1.2
   signoff: ambleside_fec open, listed in tb/pending: em
   signoff: every other project check passed for ambleside_fec
   signoff: ambleside_fec_140 open, listed in tb/pending: clock_report em
   signoff: every other project check passed for ambleside_fec_140
   signoff: nothing failed for grades 120 140 but the open items of tb/pending:
   exit 0 after 3647 s

The sign-off's figures are those that run r58's builds recorded: setup +0.520 and +0.235 ns (the scan-shift
recovery from ``rst_n`` in both), functional setup at slow +1.274 and +0.401 ns, hold +0.109 and +0.105 ns, power
30.54 and 35.92 mW, IR drop 0.055% and 0.082%, port skew 0.050 and 0.045 ns, 30,100 timed endpoints and 7
exceptions in each. Its exceptions check notes the clear arcs kept out of the search (``note: paths through the
arcs disabled at constraints/enable_clear.sdc:22 are not timed``).

``make path_report`` (the hand-off parasitics, with the fill):

.. code-block:: text

   120 MHz, slow  BIST switch, to A_BIST_EN                      u_bist.mode_delay1  ...u_post1.g_64.u_macro/A_BIST_EN   +3.464
   120 MHz, slow  enable clear, through the clear pins to A_MEN  u_reset_sync.stage2 ...u_edge0.g_256.u_macro/A_MEN     +3.395
   120 MHz, fast  BIST switch, to A_BIST_EN                      u_bist.mode_delay3  ...u_history.g_512.u_macro/A_BIST_EN +0.403
   120 MHz, fast  enable clear, through the clear pins to A_MEN  u_reset_sync.stage2 ...u_post3.g_64.u_macro/A_MEN      +1.038
   140 MHz, slow  BIST switch, to A_BIST_EN                      u_bist.mode_delay1  ...u_edge0.g_256.u_macro/A_BIST_EN  +1.595
   140 MHz, slow  enable clear, through the clear pins to A_MEN  u_reset_sync.stage2 ...u_edge0.g_256.u_macro/A_MEN     +2.348
   140 MHz, fast  BIST switch, to A_BIST_EN                      u_bist.mode_delay3  ...u_history.g_512.u_macro/A_BIST_EN +0.470
   140 MHz, fast  enable clear, through the clear pins to A_MEN  u_reset_sync.stage2 ...u_post3.g_64.u_macro/A_MEN      +1.008

The sign-off's own reports list only the worst paths of each group, and these are not among them; the eight
``A_BIST_EN`` checks show in its count of timed endpoints (30,092 on release 2.0's layouts, 30,100 here).

Project checks: ``make clock_report`` on the grade reads 0.137 / 0.056 ns of register skew against release 1.2's
0.122 / 0.050 ns, both named open; ``make em`` finds 23 + 1 and 20 + 1 clock nets over the RMS stand-in, up to
192% and 197%, all of the open kinds. ``make crosstalk`` finds no noise victim in either grade, with bounds of
+0.344 / +0.279 / +0.071 ns and +0.183 / +0.199 / +0.041 ns (setup func, setup shift, hold). Ties, footprint,
spares, density (lowest windows Metal3 28.85% and 26.18%), scan, the four-state reset run, the shift path and the
lane report passed on both.

Run r60 is the sign-off command with ``--release`` on both builds of run r59, side by side at 5 threads, each
with an output folder of its own, started beside r59's project checks.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults

Both noted that the kit's extra DRC rules were not run in the release bars (``note: the kit's extra rules were not
run: this is a release of over 10,000 cells``) and that density was not checked there; run r59's own DRC ran the
extra rules and passed, and the kit's density deck ran on its own on run r58's GDS.

CI (``.ci/run`` in a clean clone, empty HOME) passed 22 of 22 on ``d11880c``, the release commit with its
documents and records, in 895 s with nothing else running.

Not run: the kit's density deck inside the sign-off.
