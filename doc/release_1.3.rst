Release 1.3
===========

Release 1.3 of Ambleside-FEC is commit ``1b60fd6``. The RTL, the bench, the outline and the pins are those of
release 1.2. The glitch verdict of ``make crosstalk`` is now a noise analysis against the receivers' immunity
curves and the drivers' holding resistance, simulated from the kit's cell netlists, and the layout was changed at
the causes that the analysis found: weak drivers of long runs, long runs into the SRAMs' inputs, and asynchronous
pins tied through buffered nets across the block. ``make signoff`` from a clean checkout of the release commit
rebuilt both grades and gave SIGNOFF PASS for each (run r35), and the sign-off command's release bars passed on
both builds (run r36). Every project check passed on both grades but the two that stand open in ``tb/pending``:
the noise analysis, which still fails a few dozen bus victims in each grade and the grade's scan-shift reset
recovery under the doubled coupling, and the clock tree, which has no designed non-default rule, with its RMS
current and the limits' temperature.


What changed from 1.2
---------------------

* ``scripts/characterize_noise.py`` simulates every cell of the kit's library in ngspice at the slow and fast
  corners and writes ``flow/noise/immunity.tsv`` (each input pin's largest glitch peak against its width, both
  polarities, failure defined per kind of pin) and ``flow/noise/holding.tsv`` (each output's large-signal holding
  resistance against its excursion). The tables are committed with their generator.
* ``make crosstalk`` keeps its timing part and decides glitches by the noise analysis: the holding resistance
  taken over the glitch's own excursion, the glitch's width at half peak from the same waveform, every load pin
  against its own curve, SRAM inputs at a static 20% of the supply, constant nets by the case analysis and the
  tie cells, clock and asynchronous pins with every aggressor at once, and data only inside a capture window. The
  release 1.2 bound and its window estimate are printed beside it.
* At global routing every driver whose holding resistance times its load exceeds 0.12 ns is made strong, before
  and after the repairs, every SRAM input on a long net gets a buffer beside its pin, and runs over 0.2 pF take
  twice the spacing. The routing stage's repair sizes up repeaters still exposed on the extracted loads.
* Every asynchronous pin held inactive has a tie cell of its own within 10 um, with no buffer, kept from every
  repair. ``make ties`` checks it, in CI on the placed layout and in ``make signoff`` on the final one.
* The spare check in CI computes the expected modules from the placement grid, and ``make trial_drc`` runs the
  kit's DRC on the trial change of ``make spare_trial`` against the final layout (same markers on both).
* ``make em`` holds each net's RMS current to the average limit as the stand-in and says that no document of the
  kit gives a rule to derate the limits from 105 C to 125 C.
* The design review gained R40 to R48, R45 to R48 from an independent reading of the noise work.


Results
-------

.. list-table:: Targets and results (run r35)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - 120 MHz macro
     - 140 MHz grade
   * - Setup at the slow corner, 5% OCV, 250 ps uncertainty
     - +1.571 ns functional, +0.401 ns scan shift
     - +0.448 ns functional, +0.260 ns scan shift
   * - The same with the metal fill counted (``make path_report``)
     - +1.602 ns
     - +0.448 ns
   * - Hold at the fast corner, 50 ps uncertainty
     - +0.114 ns
     - +0.105 ns
   * - Crosstalk bound, setup (functional, shift) and hold
     - +0.796 ns, +0.200 ns, +0.010 ns
     - +0.023 ns, -0.037 ns (open), +0.029 ns
   * - Noise analysis, failing victims into clock or asynchronous pins
     - none
     - none
   * - Noise analysis, failing data victims, slow / fast
     - 8 / 21 (open; 143 / 71 on 1.2)
     - 17 / 40 (open; 161 / 56 on 1.2)
   * - Asynchronous pins held by a tie cell of their own within 10 um
     - 4,337
     - 4,340
   * - Clock tree: designed rule, skew and insertion within 10% of 1.2
     - no rule (open); skew 0.118 / 0.064 ns, better than 1.2
     - no rule (open); skew 0.157 / 0.091 ns, 29% and 82% worse
   * - Electromigration, worst of the average limit at 105 C
     - grid 11.3%, clock 21.3%, signal 1.4%
     - grid 16.7%, clock 27.2%, signal 1.5%
   * - RMS against the average limit
     - clock up to 235% at fast, 60 nets over (open); signal 63%
     - clock up to 275% at fast, 99 nets over (open); signal 61%
   * - Spare modules, farthest register
     - 78, 135.5 um
     - 81, 135.1 um
   * - Port budgets
     - met, port skew 0.055 ns
     - met, port skew 0.095 ns
   * - Codeword interval and fixed latency
     - 12,288 and 12,160 cycles, 5.0 Mb/s
     - the same cycles, 5.83 Mb/s
   * - Cells, about 32,000 and at most 64,000
     - 38,154 after synthesis, 56,546 placed
     - 36,628 after synthesis, 56,200 placed
   * - Standard-cell area, utilization
     - 931,373 um2, 59.5%
     - 939,504 um2, 59.8%
   * - Static IR drop at most 3% per rail
     - 0.067% and 0.076%
     - 0.062% and 0.066%
   * - Power on the sustained workload
     - 29.3 mW
     - 34.4 mW
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - Coverage and mutants
     - 98.8% and 97.8%, 27 of 30 and 15 of 20
     - the same RTL and bench

.. list-table:: Final DEFs (run r35)
   :header-rows: 1
   :widths: 30 70

   * - Grade
     - SHA-256 of ``final/ambleside_fec.def``
   * - 120 MHz
     - 656a864b083afb118ad9fe622cd38929fe8ebdb4551deea9ad379d8e1544e8d5
   * - 140 MHz
     - d891aafa3740e5aa8c02502d555c99d73b889c8c1d851e043fb776b03e98b5f8

Releases 1.0 (commit ``c810c77``), 1.1 (commit ``f762f34``) and 1.2 (commit ``b8a55b4``) stay buildable from their
commits. Release 1.2's final DEFs, 316a179f...f9a4 and b69f6bae...f90a, were rebuilt exactly from its commit for
the comparisons of run r34.


Open and not checked
--------------------

* The noise analysis fails 8 and 21 data victims (slow and fast) in the 120 MHz macro and 17 and 40 in the grade, none into a clock or asynchronous pin. Most are bus runs
  behind repeaters of size 8 or 16 with 30 to 80 neighbours switching together in the analysis; twice the spacing
  on every such run overflowed global routing. Four are cheaper and named in ``tb/pending``, among them a hold
  buffer that the routing stage's repair added after its noise sizing (design review R45).
* The 140 MHz grade's scan-shift reset recovery misses the crosstalk bound by 0.037 ns on 49 endpoints (it met it
  by 0.052 ns in 1.2). The flow's repairs time the functional mode alone.
* The clock tree has no designed non-default rule, so its target is not met, and the grade's register skew is
  29% (slow) and 82% (fast) worse than in 1.2. Only the tree builder's own rule,
  twice the spacing at the minimum width, lies on its top nets. A rule with double width and spacing and two-cut
  vias was tried outside this release and did not yet bring the RMS of every clock net within the average limit.
* The kit gives no RMS limit and no temperature rule. The check holds RMS to the average limit and keeps the
  margins at 105 C.
* The immunity curves are interpolated linearly in log width, which reads a little high between grid widths
  (R47), and the widest width, 5 ns, is not yet static on the delay cells' and the ``RESET_B`` pins' curves. A buffer that drives reset pins is judged as a data receiver (R48). Output ports' glitches are
  reported and left to the chip (the highest 0.31 V at 120 MHz and 0.33 V in the grade, on ``bist_dout``).
* Carried over: the density deck stays out of the default sign-off, the SRAMs are black boxes in DRC and LVS,
  glitch power and dynamic drop are not analysed, scan capture is not timed as a mode of its own, none of the
  bench's resets lands in a timing pass (R31), the BIST entry rule, the frame margin of 1,089 cycles, the mutant
  survivors judged and not proved, and the 16-lane variant is not built.
