Release 1.4
===========

Release 1.4 of Ambleside-FEC is commit ``50680a5``. The RTL, the bench, the outline and the pins are those of
release 1.3 (RTL freeze ``e3c74d7``, the footprint of release 1.0). The clock tree now has a rule designed from its
structure, with two-cut vias swapped in after routing; the noise victims of release 1.3 were fixed at their causes,
and the noise analysis answers the weaknesses that its independent reading had found. ``make signoff`` from clean
clones of the release commit rebuilt both grades and gave SIGNOFF PASS for each (run r40), and the sign-off
command's release bars passed on both builds (run r41). The 120 MHz macro passes every project check but two,
the grade every one but three, and what stays open is listed in ``tb/pending``: one noise victim of the grade
behind a size-16 driver, clock nets over the RMS stand-in at the heaviest drivers' pins, and the tied SRAM inputs
beyond the registers' tie reach. The grade's register skew at the slow corner is 16% over release 1.2's.


What changed from 1.3
---------------------

* Clock tree rule. Trunk nets, those with 64 or more registers below, are routed at twice the width and spacing
  on Metal2 to Metal5, leaves over 60 um at twice the spacing on Metal4 and Metal5, and every leaf into an SRAM
  clock pin at three times the spacing on Metal2 to Metal5. After routing, single cuts on the clock nets are
  swapped for two-cut vias where the router's rule and open checks allow, then tried again on the drivers'
  pins (``flow/clock_rule.tcl``, run r39).
* ``make em`` traces each clock net's charge along its wires from the driver, so each wire and via carries only
  what lies beyond it, and holds its RMS to the average limit as the stand-in for the kit's missing RMS limit.
* Noise fixes (run r38). The noise sizing and the SRAM input buffers run again after every hold repair, the
  routing stage's repairs use no ``sg13g2_buf_1``, and no size-1 cell drives an SRAM data or control pin (R45).
  Every data run whose pins span more than 400 um is split by ``sg13g2_buf_8`` repeaters at global routing, and
  those repeaters are kept at that size. The routing stage's last noise pass judges each buffer, inverter and
  register output as the analysis does and sizes up or buffers those at 0.95 of their curve or more, once more
  after their nets are routed again.
* Reset distribution. Its trunk is routed at twice the spacing at any span, its nets are kept from the later
  repairs, and buffers fed by its own buffers are taken out where the joined net stays within 10 pins and
  0.12 pF, which took the chain from eleven stages to eight.
* Noise analysis (run r37). Immunity curves run to 20 ns on 13 widths, written by ``make noise_tables`` with a
  solver retry, and are read 6 mV below the lower grid value between widths (R47, R54). Glitches are followed
  through every gate that passes them under the mode's constants to the clock and asynchronous pins they reach,
  and judged there at any time (R48, R50). The scan shift mode is judged on its scan, clock and asynchronous
  pins with its own windows and constants, and functional ``SCD`` pins with a constant ``SCE`` are left to it
  (R51).
* ``make ties`` holds the tied SRAM inputs to the registers' 10 um and reports their distance as an open kind
  while their placement pass is off (R49). The routing stage adds an antenna round after the noise pass and the
  via swap, and the ECO round after fill stops if a clock net would lose its two-cut vias (R56).
* ``make recount`` counts the final layout's cells and area by the step that placed them, against an earlier
  release's final DEF.
* The design review gained R49 to R57 from an independent reading of this release's changes on its layouts, and
  R41 and R45 to R48 were answered.


Results
-------

.. list-table:: Release 1.3 (run r35) against 1.4 (run r40)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 120 MHz, 1.3
     - 120 MHz, 1.4
     - 140 MHz, 1.3
     - 140 MHz, 1.4
   * - Setup at the slow corner, functional / scan shift (sign-off)
     - +1.571 / +0.401 ns
     - @SETUP120@
     - +0.448 / +0.260 ns
     - @SETUP140@
   * - Hold at the fast corner (sign-off)
     - +0.114 ns
     - @HOLD120@
     - +0.105 ns
     - @HOLD140@
   * - Crosstalk bound: setup functional, setup shift, hold
     - +0.796, +0.200, +0.010 ns
     - +0.518, +0.056, +0.036 ns
     - +0.023, -0.037 (open), +0.029 ns
     - +0.119, +0.132, +0.037 ns
   * - Noise analysis, failing victims, slow / fast
     - 8 / 21 data (open)
     - none
     - 17 / 40 data (open)
     - 1 / 1 data (open, ``net2390``)
   * - Victims into clock or asynchronous pins, either mode
     - none (functional mode only)
     - none
     - none (functional mode only)
     - none
   * - Register skew, slow / fast (``make clock_report``; 1.2: 0.175 / 0.067 and 0.122 / 0.050 ns)
     - 0.118 / 0.064 ns
     - 0.151 / 0.053 ns
     - 0.157 / 0.091 ns
     - 0.142 / 0.046 ns (16% over 1.2 at slow, open)
   * - Mean insertion, slow / fast (1.2: 1.556 / 0.684 and 1.641 / 0.722 ns)
     - 1.508 / 0.671 ns
     - 1.594 / 0.685 ns
     - 1.712 / 0.744 ns
     - 1.617 / 0.698 ns
   * - Skew over the SRAM clock pins, slow / fast (1.2: 0.082 / 0.042 and 0.069 / 0.041 ns)
     - 0.022 / 0.036 ns
     - 0.061 / 0.018 ns
     - 0.069 / 0.044 ns
     - 0.072 / 0.027 ns
   * - Clock nets over the RMS stand-in, fast corner
     - 60, up to 235% (open)
     - 16, up to 160% (open)
     - 99, up to 275% (open)
     - 34, up to 189% (open)
   * - Every average current within its limit at 105 C
     - yes
     - yes
     - yes
     - yes
   * - Asynchronous pins on a tie cell of their own within 10 um
     - 4,337
     - 4,337
     - 4,340
     - 4,340
   * - Tied SRAM inputs within 10 um of their tie
     - not judged
     - 12 of 1,032 (open)
     - not judged
     - 4 of 1,032 (open)
   * - Cells placed, standard-cell area
     - 56,546, 931,373 um2
     - 57,650, 956,759 um2
     - 56,200, 939,504 um2
     - 58,466, 976,289 um2
   * - Utilization
     - 59.5%
     - @UTIL120@
     - 59.8%
     - @UTIL140@
   * - Power, typical corner, sustained workload
     - 29.3 mW
     - @POWER120@
     - 34.4 mW
     - @POWER140@
   * - Static IR drop, VDD / VSS
     - 0.067% / 0.076%
     - @IR120@
     - 0.062% / 0.066%
     - @IR140@
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean
     - clean

The ports' budgets, the codeword interval of 12,288 cycles and the latency of 12,160 cycles, coverage and mutants
are those of release 1.3, since the RTL and the bench are unchanged, and the sign-off command judged them again
in run r40.

Cells and area
--------------

``make recount`` counts the final layout's standard cells by the step that placed them (fill, decap and SRAMs
left out). Against release 1.3 both grades grew by the split of long runs, about 2,000 ``sg13g2_buf_8`` repeaters
and 49,000 to 54,000 um2, of which the repairs then needed less: fewer long-run repeaters, hold buffers (at
120 MHz) and timing repeaters. The clock rule added 47 and 178 tree cells, the noise pass 23 and 17 register
buffers, and the tie cells did not change.

.. list-table:: Cells and area by step, 1.3 against 1.4 (``make recount`` on the builds of runs r35 and r40)
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - 120 MHz
     - 140 MHz
   * - Split repeaters
     - 0 to 2,002 cells, 0 to 48,876 um2
     - 0 to 2,119 cells, 0 to 53,508 um2
   * - Long-run repeaters
     - 4,181 to 3,989 cells, 68,561 to 61,035 um2
     - 4,469 to 4,292 cells, 73,382 to 66,826 um2
   * - SRAM input buffers
     - 919 to 1,081 cells, 8,337 to 9,807 um2
     - 916 to 1,087 cells, 8,310 to 9,861 um2
   * - Hold buffers
     - 1,788 to 1,323 cells, 16,059 to 13,463 um2
     - 1,465 to 1,772 cells, 12,173 to 18,797 um2
   * - Noise buffers
     - 0 to 23 cells, 0 to 543 um2
     - 0 to 17 cells, 0 to 401 um2
   * - Timing and noise repeaters
     - 8,163 to 7,664 cells, 125,348 to 108,028 um2
     - 7,936 to 7,564 cells, 129,668 to 107,989 um2
   * - Clock tree
     - 1,153 to 1,200 cells, 17,788 to 18,345 um2
     - 1,053 to 1,231 cells, 17,507 to 18,434 um2
   * - Ties
     - 4,331 to 4,331 cells, 31,433 to 31,433 um2
     - 4,320 to 4,320 cells, 31,353 to 31,353 um2
   * - Spare cells
     - 1,092 to 1,092 cells, 16,700 to 16,700 um2
     - 1,134 to 1,134 cells, 17,342 to 17,342 um2
   * - Port buffers
     - 220 to 220 cells, 2,497 to 2,765 um2
     - 221 to 221 cells, 2,654 to 2,515 um2
   * - Antenna diodes
     - 3 to 1 cells, 16 to 5 um2
     - 0 to 0 cells, 0 to 0 um2
   * - Logic and registers
     - 34,696 to 34,724 cells, 644,635 to 645,759 um2
     - 34,686 to 34,709 cells, 647,115 to 649,261 um2
   * - Total
     - 56,546 to 57,650 cells, 931,373 to 956,759 um2
     - 56,200 to 58,466 cells, 939,504 to 976,289 um2

.. list-table:: Final DEFs (run r40)
   :header-rows: 1
   :widths: 30 70

   * - Grade
     - SHA-256 of ``final/ambleside_fec.def``
   * - 120 MHz
     - e9baae04ba736422365322c6dcd425b80c70edb84044a0b9199155d3086272a9
   * - 140 MHz
     - 17e529f934daa7f6cc99fa8b756dc3310b2c6473872f9b1ecbbf79a408ebb4ad

Releases 1.0 (commit ``c810c77``), 1.1 (commit ``f762f34``), 1.2 (commit ``b8a55b4``) and 1.3 (commit ``1b60fd6``)
stay buildable from their commits. Release 1.3's final DEFs were rebuilt from its commit for the comparisons of
runs r37 and r38, with its hashes.


Open and not checked
--------------------

* The grade has one noise victim, ``net2390`` behind an ``sg13g2_inv_16`` with 59 of 63 neighbours switching
  together, 0.655 V against a curve of 0.621 V at the fast corner. A size-16 driver has no larger size, a second
  size-16 buffer on such a run did not clear the one it was tried on, and spacing only the named runs was not
  done.
* Clock current. 16 clock nets of the 120 MHz macro and 34 of the grade exceed the RMS stand-in at the fast
  corner, up to 160% and 189%, at single Via2 cuts the swap could not double, driver pins too narrow for two
  Via1 cuts, two-cut Via1s over 0.8 mA, the router's narrowed pieces beside trunk drivers and Metal1 beside the
  pins. Widening those pieces took the counts to 12 and 27 but stays off until the kit's DRC has run on it. A
  bound on the drivers' load was tried three ways and is off. The gated clocks are judged at the workload's
  activity (R57). The kit gives no RMS limit and no temperature rule.
* The grade's register skew at the slow corner is 0.142 ns against release 1.2's 0.122 ns (16% over). The
  latest registers are read-data registers of the posterior and edge memories behind ``sg13g2_buf_2`` leaf
  drivers, and the spread comes with routing; balancing those leaves after routing was not tried. Every other
  clock figure of both grades is within 10% of release 1.2.
* The tied SRAM inputs lie up to 51.2 um (120 MHz) and 66.0 um (grade) from their tie cells, against the
  registers' 10 um. Ties placed beside the pins before the clock tree slowed it by 0.3 ns.
* Low findings of the independent reading stay open: R50's layout part (the synchronizer outputs carry no spacing
  rule; they reach 0.28 of their curve), R52, R53 and R55.
* Carried over: the density deck stays out of the default sign-off, the SRAMs are black boxes in DRC and LVS,
  glitch power and dynamic drop are not analysed, scan capture is not timed as a mode of its own, none of the
  bench's resets lands in a timing pass (R31), the BIST entry rule, the frame margin of 1,089 cycles, the mutant
  survivors judged and not proved, and the 16-lane variant is not built.
