Release 2.0
===========

Release 2.0 of Ambleside-FEC is an all-layer revision, commit ``19d48d7``. The sources now hold status word bit
13, ``phase_limit``, as the block's own function (RTL frozen at ``193b6d9``), and the base flow gives layouts that
need no metal-only step: the noise spacing and density filling that release 1.6 did by ECO are part of the routing
and fill stages, the SRAM ties lie beside their pins, and the clock settings that waited for new layers are either
on or taken out of the flow. Die, pins, pin order and the LEF abstract's outline are release 1.0's, as chip
integration has them. ``make signoff`` from a clean clone of the release commit rebuilt both grades and gave
SIGNOFF PASS for each (run r56), and the sign-off command's release bars passed on both builds (run r57). A first
run at commit ``e3289aa`` had passed every check of the sign-off command but ``record``, whose figures were still
release 1.6's (run r55); the release commit renews that record from run r55's layouts and changes nothing they are
built from, and run r56 rebuilt the same final DEFs. Three items stay open in ``tb/pending``: clock nets over the
RMS stand-in in both grades, the grade's register skew at the slow corner against release 1.2's, and the overflow
that the router's repair on extracted wires counts in its own sessions.

What changed from 1.6
---------------------

* Sources. Release 1.5's patches of the RTL, model, case generator and bench are applied (commit ``193b6d9``),
  the five new cases are in ``tests/cases`` and run in the bench's twelve runs, and the ECO machinery
  (``eco/``, the ECO sign-off configurations and targets) is off the main line. ``make bench-release`` (in CI)
  and ``make bench-netlist`` show the six cases that the bit adds or changes failing on release 1.4's RTL and
  netlists with no mismatch but the missing bit, and every case passes on the new RTL and both final netlists
  (run r51).
* Pins. Both grades copy release 1.0's pins from the committed footprint. On the new netlist the pin placer had
  moved 209 of the 224 pins (run r48).
* SRAM ties. A halo of 4.5 um along each macro's pin edge brings back one row piece a macro, which the grid stage
  takes out until the clock tree is built, so placement and the tree see release 1.0's rows. Each of the 1,032
  tied SRAM inputs then gets a tie cell of its own in that piece (runs r48 and r54).
* Routing stage (run r44). Every net with 1 fF of coupling or more is judged with the metal fill drawn, and
  each at 0.95 of its receivers' curve or more is routed again at twice the spacing with every other net held,
  for up to three rounds; a spaced net still over its share takes three times the spacing. The reset
  distribution is a placement-grouped tree of 8 loads a buffer (252 buffers), in place of the repairs' chains
  of size-16 buffers that had set the scan-shift recovery bound.
* Fill. Metal2 and Metal3 fill keep 0.45 um from wires, and the fill stage fails on any 800 um window of Metal1
  to Metal5 under 25% (``flow/metal_windows.py``, the script of release 1.6's ``make eco-density``).
* Overflow (design review R55). Every incremental global route that the flow opens is closed with its own
  congestion report, the signal nets across a full edge are routed again up to three times, and any overflow
  left stops the stage.
* Clock tree (run r46). Trunk drivers' taper pieces take the trunk width, single Via1 cuts on driver pins move
  along the pin to a place where two cuts fit, every SRAM clock driver has size 2 at least (R52), heavy leaves
  take the trunk rule, and the grade's leaf drivers are sized toward 0.120 ns on the routed tree.
  ``clock_load_bound`` and ``clock_trunk_edges`` are taken out with their code.
* Checks. ``make em`` takes the gated clocks at a codeword at the iteration cap (R57), ``make clock_report``
  holds skew and mean insertion to release 1.2's and the SRAM clock drivers to size 2, ``make ties`` holds all
  1,032 tied SRAM inputs, ``make footprint`` holds release 1.0's rows and allows only the pin-edge pieces beside
  them, and ``make density`` judges every metal window of the final GDS.

Results
-------

.. list-table:: Release 2.0 (run r55) against release 1.6 (run e07)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Setup slack func / shift, hold (ns)
     - +1.365 / +0.530, +0.109 (1.6: +1.609 / +0.336, +0.116)
     - +0.372 / +0.345, +0.092 (1.6: +0.384 / +0.336, +0.102)
   * - Crosstalk bound: setup func, setup shift, hold (ns)
     - +0.402, +0.322, +0.053 (1.6: +0.674, -0.001, +0.060)
     - +0.190, +0.188, +0.048 (1.6: +0.229, +0.180, +0.042)
   * - Noise victims
     - none (none)
     - none (none)
   * - Tied SRAM inputs beyond 10 um
     - 0 of 1,032, 8.7 um at most (1,025, 59.4 um)
     - 0 (1,026, 57.5 um)
   * - Lowest metal window
     - Metal3 28.97% (26.48%)
     - Metal3 26.05% (26.06%)
   * - Register skew slow / fast (ns), release 1.2 in brackets
     - 0.162 / 0.054 (0.175 / 0.067)
     - **0.163** / 0.054 (0.122 / 0.050)
   * - Clock nets over the RMS stand-in, fast / slow
     - **27 / 1**, 196%, at the caps' activity (13 / 0, 159%, at the workload's)
     - **19 / 2**, 243%, at the caps' activity (25 / 2, 228%)
   * - Power (mW), worst IR drop
     - 30.53, 0.065% (29.79, 0.055%)
     - 35.99, 0.076% (35.21, 0.066%)
   * - Cells placed, area (um2)
     - 57,844, 962,015 (57,855, 960,355)
     - 58,461, 972,495 (58,456, 975,559)

Against release 1.4 the functional setup slack at 120 MHz fell from +1.609 to +1.365 ns and the scan-shift slack
rose from +0.337 to +0.530 ns, with the reset distribution rebuilt as a tree. Hold stays above 0.09 ns in both
grades. The kit's density deck passed every metal rule on both final GDS; Activ (34.6% and 34.7% against 35%) and
TopMetal2 are left to the chip's fill as before (run r55).

.. list-table:: Final files of release 2.0 (run r55, SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - 120 MHz, ``final/ambleside_fec.def``
     - b598b260d2bd091f1ba169122830557b8c17a6ef430f4bb8d403b8c643d3a550
   * - 120 MHz, ``final/ambleside_fec.gds``
     - 56dc8ff3c4a8d2cb3233c2e69c251e487f0847a72b55f2bc451dc73fa76cf4d1
   * - 140 MHz, ``grade_140/final/ambleside_fec.def``
     - 039a1f9f63aa93897f1a0cab83a677b5a160eda35c93b184d4171c05088b0438
   * - 140 MHz, ``grade_140/final/ambleside_fec.gds``
     - 0f82850ba7704bc81537645a33f2e441f4a7f3e74a7e44c1dd7d31ba15f1121c

The GDS holds its writing date, so a rebuild gives the same DEF but another GDS hash.

Recount against release 1.4
---------------------------

``make recount`` and ``make buffer_causes`` against release 1.4's final layouts (runs r52 and r54) give the change
of each class by cause; the implementation notes, section Buffers and repeaters, give the table and the reason of
each class that grows. In all the 120 MHz macro has 11 cells fewer (57,844) and 1,660 um2 more, and the grade 5
cells more (58,461) and 3,065 um2 less. The new reset tree adds 252 buffers in each grade and takes the place of
532 (120 MHz) fanout repeaters on the reset chains, the noise rule adds long-run buffers (271 and 47), and the
SRAM ties are 1,032, one a pin. In the grade the setup repair after the clock tree placed 472 repeaters more that
no bound needs.

What was not run
----------------

* CI's 20-minute aim on an idle machine: its run on ``e3289aa`` passed in 29 min 50 s while run r55 shared the
  machine.
* The kit's density deck ran on its own, not in the sign-off (``[decks] density``), on run r55's GDS.
* The SRAMs are the kit's black boxes in DRC and LVS, as before.
* The BIST clock nets are judged for current at no activity, since the caps run keeps their gate shut.
