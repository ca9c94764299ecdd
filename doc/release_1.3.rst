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

RESULTS_TABLE


Open and not checked
--------------------

* The noise analysis fails OPEN_NOISE data victims, none into a clock or asynchronous pin. Most are bus runs
  behind repeaters of size 8 or 16 with 30 to 80 neighbours switching together in the analysis; twice the spacing
  on every such run overflowed global routing. Four are cheaper and named in ``tb/pending``, among them a hold
  buffer that the routing stage's repair added after its noise sizing (design review R45).
* The 140 MHz grade's scan-shift reset recovery misses the crosstalk bound by 0.037 ns on 49 endpoints (it met it
  by 0.052 ns in 1.2). The flow's repairs time the functional mode alone.
* The clock tree has no designed non-default rule, so its target is not met. Only the tree builder's own rule,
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
