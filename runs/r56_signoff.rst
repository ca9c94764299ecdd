r56 and r57: make signoff at the release commit, and the release bars
=====================================================================

Run r56 is ``make signoff`` in a clean clone of commit ``19d48d7``, the release commit, with ``build`` linked to an
empty folder. That commit is run r55's with the sign-off record renewed and both layout pictures; nothing the
layouts are built from changed. It rebuilt both grades from nothing at 8 threads, ran the sign-off command on
both side by side at 7 threads each, and then the project's checks.

Both final DEFs equal run r55's and the hashes in ``signoff/base_def.sha256`` (``b598b260...``, ``039a1f9f...``).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3205 s
   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 3333 s
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults
   signoff: ambleside_fec open, listed in tb/pending: em
   signoff: every other project check passed for ambleside_fec
   signoff: ambleside_fec_140 open, listed in tb/pending: clock_report em
   signoff: every other project check passed for ambleside_fec_140
   signoff: nothing failed for grades 120 140 but the open items of tb/pending:

Every figure of the sign-off equals run r55's (setup +0.530 and +0.345 ns, hold +0.109 and +0.092 ns, power 30.53
and 35.99 mW), and the project checks of both grades end as in run r55. ``make signoff`` exited 0 after 107
minutes.

Run r57 is the sign-off command with ``--release`` on both builds of run r56, side by side at 5 threads, each
with an output folder of its own, started once r56's sign-off runs had ended, beside its project checks.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults

Each took about 40 minutes beside the project checks. Both noted that the kit's extra DRC rules were not run in
the release bars (``note: the kit's extra rules were not run: this is a release of over 10,000 cells``); run r56's
own DRC gave no such note and passed.

Not run: ``make signoff`` with ``--record``, since the record was renewed from run r55 and passed here; the kit's
density deck in the sign-off (it ran on its own on run r55's GDS, whose DEFs these equal).
