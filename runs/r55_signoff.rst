r55: make signoff of release 2.0, and the kit's density deck
==========================================================

Run r55 is ``make signoff`` in a clean clone of commit ``e3289aa``, with ``build`` linked to an empty folder. It
rebuilt both grades from nothing at 8 threads, the 120 MHz macro first, ran the sign-off command on both side by
side at 7 threads each, and then the project's checks on each grade. CI ran on another clean clone of the same
commit at the same time (below).

Both final DEFs equal run r54's and the hashes in ``signoff/base_def.sha256``
(``b598b260...`` and ``039a1f9f...``), so the flow rebuilds its layouts exactly.

.. code-block:: text

   SIGNOFF FAIL ambleside_fec (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   SIGNOFF FAIL ambleside_fec_140 (not signed off): 31 passed; failed: record; not applicable: levels, faults
   FAIL  record       15 of 18 items passed, 0 s
           fail excepted_endpoints: 3490, recorded as 3488 (within 0.02)
           fail power_mw: 30.526, recorded as 29.794 (within 0.596)
           fail setup_slack_ns: 0.53046, recorded as 0.3371 (within 0.167)

Every check of the sign-off command passed on both grades but ``record``, which holds the run's main figures to
``runs/signoff.csv`` within 2%. That file still held release 1.4's and 1.6's figures, which the new layouts move
(setup slack +0.337 to +0.530 ns at 120 MHz, power 29.8 to 30.5 mW, two more excepted endpoints for the new
register). The figures were renewed with ``signoff run CONFIG --record --only
power,slack,constrained,exceptions,size`` on each grade's layout of this run, one grade after the other, and
committed (``19d48d7``), and ``make signoff`` ran again at that commit (run r56).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Setup slack, slow corner: functional, scan shift (ns)
     - +1.365, +0.530
     - +0.372, +0.345
   * - Hold slack, fast corner (ns)
     - +0.109
     - +0.092
   * - Port skew (ns)
     - 0.054
     - 0.063
   * - Power on the workload (mW), worst IR drop
     - 30.53, 0.065%
     - 35.99, 0.076%
   * - Cells after synthesis, placed; utilization
     - 37,707, 57,844; 60.6%
     - 36,658, 58,461; 61.0%
   * - Coverage of lines and branches; mutants
     - 98.9%, 98.2%; 27 of 30, 15 of 20
     - the same
   * - DRC (main and extra rules), LVS
     - 3 of 3 items in 3,597 s, 12 of 12 in 1,622 s
     - 3 of 3 in 3,667 s, 12 of 12 in 1,561 s

Project checks
--------------

.. code-block:: text

   signoff: ambleside_fec open, listed in tb/pending: em
   signoff: every other project check passed for ambleside_fec
   signoff: ambleside_fec_140 open, listed in tb/pending: clock_report em
   signoff: every other project check passed for ambleside_fec_140
   signoff: failed: sign-off-120 sign-off-140

The run took 110 minutes. ``make clock_report`` ended open on the grade's slow skew against release 1.2 (0.163 ns against 0.122 ns), its
open item. ``make em`` ended open on both grades: 27 clock nets at the fast corner and 1 at the slow one over the
RMS stand-in at 120 MHz (196% at most), and 19 and 2 in the grade (243%). Every other figure is in the README's
table and equals run r54's.

The kit's density deck
----------------------

The kit's density rules ran on both final GDS of this run on their own (``run_drc.py --density_only``, one
thread each, about 17 minutes each).

.. code-block:: text

   120 MHz: Violated rules are : {'TM2.c', 'AFil.g'}
   140 MHz: Violated rules are : {'AFil.g', 'TM2.c'}

.. list-table:: Global density of each layer (%), from the deck's log
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - 120 MHz
     - 140 MHz
     - Rule
   * - Activ
     - 34.58
     - 34.68
     - 35 to 55
   * - GatPoly
     - 22.43
     - 22.38
     - 15 or more
   * - Metal1
     - 41.18
     - 41.51
     - 35 to 60
   * - Metal2
     - 39.92
     - 40.70
     - 35 to 60
   * - Metal3
     - 37.95
     - 37.29
     - 35 to 60
   * - Metal4
     - 42.59
     - 42.17
     - 35 to 60
   * - Metal5
     - 45.19
     - 47.22
     - 35 to 60
   * - TopMetal1
     - 44.89
     - 44.89
     - 25 to 70
   * - TopMetal2
     - 0.00
     - 0.00
     - 25 to 70

Every metal of the block meets the deck's global and window rules. Activ, 0.4 points under its chip-wide
minimum, and TopMetal2, which the block does not draw, are the chip's, as in releases 1.2 to 1.4.

CI
--

``.ci/run`` on a clean clone of ``e3289aa`` with an empty ``HOME`` passed all 22 steps, both grades' final DEFs
matching ``signoff/base_def.sha256``. It took 29 min 50 s because this run's builds shared the machine; the two
rebuild steps took 487 s and 995 s. CI's aim of 20 minutes was not measured on an idle machine.
