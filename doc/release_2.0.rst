Release 2.0
===========

Release 2.0 of Ambleside-FEC is an all-layer revision, commit ``e3289aa``. The sources now hold status word bit
13, ``phase_limit``, as the block's own function (RTL frozen at ``193b6d9``), and the base flow gives layouts that
need no metal-only step: the noise spacing and density filling that release 1.6 did by ECO are part of the
routing and fill stages, the SRAM ties lie beside their pins, and the clock settings that waited for new layers
are either on or taken out of the flow. Die, pins, pin order and the LEF abstract's outline are release 1.0's,
as chip integration has them. ``make signoff`` from a clean clone of the release commit rebuilt both grades and
gave SIGNOFF PASS for each (run r55), and the sign-off command's release bars passed on both builds (run r56).
Three items stay open in ``tb/pending``: clock nets over the RMS stand-in in both grades, the grade's register
skew at the slow corner against release 1.2's, and the overflow that the router's repair on extracted wires
counts in its own sessions.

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

RESULTS_TABLE

Recount against release 1.4
---------------------------

RECOUNT_TABLE

What was not run
----------------

NOT_RUN
