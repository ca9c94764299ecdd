Release 2.1
===========

Release 2.1 of Ambleside-FEC is an all-layer revision of release 2.0, commit ``a48fdd1``. The constraints now time
the two one-cycle paths of the SRAMs' switch to BIST: the change of ``A_BIST_EN`` after E3, which must reach every
macro between its hold at E3 and its setup at E4, and the clear of the functional enables, which the functional
reset starts after E2 and which must reach ``A_MEN`` before E3 (specification, Clocks, resets and port timing).
Neither was timed before: the kit's SRAM views give ``A_BIST_EN`` no check, and the timer does not search through
clear arcs. RTL, die, pins, pin order and the LEF abstract's outline are release 2.0's. ``make signoff`` from a
clean clone of the release commit rebuilt both grades and gave SIGNOFF PASS for each (run r59), and the sign-off
command's release bars passed on both builds (run r60). The open items of ``tb/pending`` are release 2.0's three,
with the grade's register skew now over its target at the fast corner too.

What changed from 2.0
---------------------

* ``constraints/bist_switch.sdc``: a setup and hold data check on ``A_BIST_EN`` at each macro, against the
  macro's own clock pin. Its margins are the largest setup and hold of the macros' enable inputs in the corner's
  Liberty (0.974 and 0.939 ns at slow, 0.689 and 0.677 ns at typical, 0.505 and 0.493 ns at fast); sessions
  that load the slow and fast corners together take setup at slow and hold at fast.
* ``constraints/enable_clear.sdc``: the timer's search through clear arcs, turned on for the four registers that
  drive ``A_MEN`` (``u_scheduler.post_men``, ``edge_men``, ``hist_ren``, ``u_ingest.write_request``) and kept off
  for every other register, so ``A_MEN``'s own setup and hold time the functional reset's assertion from the
  synchronizer through their clears. In the flow's constraints, where ``scan_mode`` and ``rst_n`` are free,
  their path through the test bypass is cut beyond those clear pins.
* Both apply once the clock tree is built. Synthesis and every stage to placement give release 2.0's files; the
  tree stage's repair sees the new checks, and every stage from it on differs.
* ``make path_report`` gives the worst path of each and fails where either has none. ``make clock_report``
  names the grade's fast-corner skew against release 1.2 open beside the slow one.
* Documents: seven places of the interface, specification and integration notes that left an outcome open or
  stated it wrongly now state the design's behaviour once.

Results
-------

.. list-table:: Release 2.1 (run r59) against release 2.0 (run r56)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 120 MHz
     - 140 MHz
   * - ``A_BIST_EN`` setup / hold, enable clear setup / hold (ns), ``make path_report``
     - +3.464 / +0.403, +3.395 / +1.038 (not timed)
     - +1.595 / +0.470, +2.348 / +1.008 (not timed)
   * - Setup slack func / shift, hold (ns)
     - +1.274 / +0.520, +0.109 (2.0: +1.365 / +0.530, +0.109)
     - +0.401 / +0.235, +0.105 (2.0: +0.372 / +0.345, +0.092)
   * - Crosstalk bound: setup func, setup shift, hold (ns)
     - +0.344, +0.279, +0.071 (+0.402, +0.322, +0.053)
     - +0.183, +0.199, +0.041 (+0.190, +0.188, +0.048)
   * - Noise victims, nets spaced by the routing stage
     - none, 57 (none, 50)
     - none, 76 (none, 83)
   * - Lowest metal window
     - Metal3 28.85% (28.97%)
     - Metal3 26.18% (26.05%)
   * - Register skew slow / fast (ns), release 1.2 in brackets
     - 0.149 / 0.046 (0.175 / 0.067)
     - **0.137 / 0.056** (0.122 / 0.050); 2.0: 0.163 / 0.054
   * - Clock nets over the RMS stand-in, fast / slow, at the caps' activity
     - **23 / 1**, 192% (27 / 1, 196%)
     - **20 / 1**, 197% (19 / 2, 243%)
   * - Power (mW), worst IR drop
     - 30.54, 0.055% (30.53, 0.065%)
     - 35.92, 0.082% (35.99, 0.076%)
   * - Cells placed, area (um2)
     - 58,043, 969,233 (57,844, 962,015)
     - 57,932, 966,609 (58,461, 972,495)

The grade's scan-shift setup figure is the recovery from ``rst_n`` under its 4.0 ns bound, at +0.235 ns. The kit's
density deck passed every metal rule on both final GDS; Activ (34.7% and 34.6% against 35%) and TopMetal2 are
left to the chip's fill as before (run r58, whose DEFs these equal).

.. list-table:: Final files of release 2.1 (run r59, SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - 120 MHz, ``final/ambleside_fec.def``
     - a4a4ed8c3eb9a19f6f454e7e812d1400cdf1125c3974805ffbcfda27fce897f3
   * - 120 MHz, ``final/ambleside_fec.gds``
     - 17dcae81ae24b70cc840ebe6bdab70f5b52ab30f8d25cd95ea4f4facd12b36a0
   * - 140 MHz, ``grade_140/final/ambleside_fec.def``
     - 24d94913a1dd73581c9378dc364cca49ad26d86ec457431755dc8d2dc801d9c8
   * - 140 MHz, ``grade_140/final/ambleside_fec.gds``
     - 1b0cb685d0d172ffdd0ac26a3bf7cd44a74d9f6732362c14a99d40add92a0af4

The GDS holds its writing date, so a rebuild gives the same DEF but another GDS hash.

For chip integration
--------------------

The views and pins are release 2.0's in form. The functional SDC written out with the views carries the
``A_BIST_EN`` checks and the clear arcs kept out of the search, but not the timer setting that turns that search
on, which a flat timing of the chip sets (integration notes, hand-off views). The memory test controller's
rules are unchanged; the interface now states E1 after a reset, and an access with both ``bist_wen`` and
``bist_ren`` high.

CI (``.ci/run`` in a clean clone, empty HOME) passed 22 of 22 on ``a48fdd1`` in 1,033 s beside run r59's builds,
and on ``d11880c``, which adds only documents and records, in 895 s on an otherwise idle machine.

What was not run
----------------

* The kit's density deck ran on its own, not in the sign-off, on run r58's GDS.
* The SRAMs are the kit's black boxes in DRC and LVS, as before; the ``A_BIST_EN`` margins stand in for the
  timing that the kit does not give.
* The BIST clock nets are judged for current at no activity, since the caps run keeps their gate shut.
