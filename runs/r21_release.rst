r21 and r22: release 1.0 at commit c810c77
===========================================

Commit ``c810c77`` is release 1.0. Against ``8766fe4`` of run r19 it adds that run's record, the documents, the
ends-only feed points as a second ``[[rebuilt]]`` view, and the variables that select feed points and deck
settings. It changes a comment of ``flow/metal_fill.tcl``, so the stage ran again, and no stage's result.

**r21.** ``make signoff SIGNOFF_FLAGS="-j 8"`` from a clean clone of ``c810c77`` beside the locked limits rebuilt
every stage from nothing and ran the sign-off command and the project's checks, in 35 minutes 21 seconds on 8
threads. The final DEF is the same file as r19's (same SHA-256), and every figure of the run equals r19's, so the
record check held them to ``runs/signoff.csv`` as recorded there.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1990 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   signoff: the sign-off command and every project check passed

**r22.** ``signoff run signoff/ambleside_fec.toml --release -j 8`` on the build of r21, with its own ``--out``.
It judged the release bars, with nothing open, in 13 minutes 31 seconds, and passed. As at every release of over
10,000 cells, the kit's extra DRC rules were left out, and they passed in r19 and r21.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  lvs          12 of 12 items passed, 787 s
   PASS  drc          3 of 3 items passed, 804 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run`` on a clean clone of ``c810c77`` with an empty HOME) passed its 8 steps in 4 minutes 14 seconds.
