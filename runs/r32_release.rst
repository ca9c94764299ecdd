r32 and r33: release 1.2 signed off from a clean clone, and its release bars
============================================================================

Run r32 is ``make signoff`` from a clean clone of commit ``b8a55b4``, the commit that carries r31's recorded
figures and the documents of release 1.2, with an empty ``HOME``. It rebuilt both grades from nothing at 8
threads and ran the sign-off command on both side by side (7 threads each), then the project's checks on each:

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults
   signoff: ambleside_fec open, listed in tb/pending: crosstalk em
   signoff: every other project check passed for ambleside_fec
   signoff: ambleside_fec_140 open, listed in tb/pending: crosstalk em
   signoff: every other project check passed for ambleside_fec_140
   signoff: nothing failed for grades 120 140 but the open items of tb/pending:

Both final DEFs are r31's (316a179f...f9a4 at 120 MHz and b69f6bae...f90a at 140 MHz), so the recorded figures
held and the ``record`` check passed. The project's checks footprint, spares, the floorplan and scan check, the
clock report, the four-state reset runs, the scan shift of the final netlists, the shift-network report,
``path_report`` (+1.481 and +0.309 ns setup, +0.101 and +0.096 ns hold, fill counted) and the lane report
passed on both grades. ``make crosstalk`` ended open with only glitches over the margin, into data at 120 MHz and
into data and three reset or spare pins at 140 MHz, and ``make em`` ended open on the RMS of the clock tree, as
``tb/pending`` lists them. The make target ended with exit 0.

``flow/check_views.py --footprint`` was also run on both grades' views against the abstract of release 1.0, kept
from the build of r26: same size, the same 224 pins in shape and layer, and no obstruction that differs.

CI (``.ci/run`` on a clean clone of ``b8a55b4`` with an empty ``HOME``, beside the first minutes of r32) passed
its 17 steps in 3 min 53 s.

Run r33 is the sign-off command with ``--release`` on both builds of r32, side by side at 6 threads each, with
output folders of their own.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults

The command left the kit's extra DRC rules out of the release runs, as for any release of over 10,000 cells;
they passed in r32 on the same layouts. Not run: DRC of the trial layout of r28, and the density deck, which stays out of the default sign-off (runs r15,
r20 and r25).
