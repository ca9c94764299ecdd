r35 and r36: release 1.3 signed off from clean clones, and its release bars
==========================================================================

Run r35 is ``make signoff SIGNOFF_FLAGS=--record`` from clean clones of commit ``1b60fd6``, one clone for each
grade side by side (the grade's clone built the 120 MHz macro first, which its ``frozen`` check reads). Each
rebuilt its grade from nothing at 8 threads, ran the sign-off command at 7 threads and then the project's checks.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   signoff: ambleside_fec open, listed in tb/pending: crosstalk em
   signoff: every other project check passed for ambleside_fec
   SIGNOFF PASS ambleside_fec_140: 31 passed; not applicable: levels, faults, record
   signoff: ambleside_fec_140 open, listed in tb/pending: crosstalk em
   signoff: every other project check passed for ambleside_fec_140

The final DEFs equal those of the builds of run r34, so its figures hold for the release. The project's checks
footprint, spares, ties, the floorplan and scan check, the clock report, the four-state reset runs, the scan shift
of the final netlists, the shift-network report, ``path_report`` and the lane report passed on both grades.
``make crosstalk`` ended open on glitches into data at 120 MHz, and on those and the scan-shift reset recovery
under the doubled coupling at 140 MHz. ``make em`` ended open on the RMS of the clock tree and the limits'
temperature. The sign-off took 48 minutes for the 120 MHz macro, DRC (38 minutes) the longest of its checks.

.. list-table:: Release 1.3 against 1.2 (runs r35 and r31)
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.2
     - 120 MHz, 1.3
     - 140 MHz, 1.2
     - 140 MHz, 1.3
   * - Setup, functional / scan shift (sign-off)
     - +1.509 / +0.388 ns
     - +1.571 / +0.401 ns
     - +0.307 / +0.324 ns
     - +0.448 / +0.260 ns
   * - Hold (sign-off)
     - +0.114 ns
     - +0.114 ns
     - +0.106 ns
     - +0.105 ns
   * - Noise analysis, failing data victims, slow / fast
     - 143 / 71
     - 8 / 21
     - 161 / 56
     - 17 / 40
   * - Cells placed, standard-cell area
     - 49,411, 843,789 um2
     - 56,546, 931,373 um2
     - 49,927, 868,372 um2
     - 56,200, 939,504 um2
   * - Utilization
     - 56.1%
     - 59.5%
     - 57.1%
     - 59.8%
   * - Power, typical corner, sustained workload
     - 28.8 mW
     - 29.3 mW
     - 34.0 mW
     - 34.4 mW
   * - Static IR drop, VDD / VSS
     - 0.063% / 0.051%
     - 0.067% / 0.076%
     - 0.061% / 0.076%
     - 0.062% / 0.066%
   * - Register skew, slow / fast (``make clock_report``)
     - 0.175 / 0.067 ns
     - 0.118 / 0.064 ns
     - 0.122 / 0.050 ns
     - 0.157 / 0.091 ns
   * - Insertion to the registers, mean, slow / fast
     - 1.556 / 0.684 ns
     - 1.508 / 0.671 ns
     - 1.641 / 0.722 ns
     - 1.712 / 0.744 ns

The area grew by another 10% over release 1.2, from the strong drivers, the SRAM input buffers and the tie cells.
``make em`` put the worst grid element at 11.3% of its average limit at 120 MHz and 16.7% in the grade (fast corner,
strap ends), the worst clock net at 21.3% and 27.2% and the worst signal net at 1.4% and 1.5%. Held to the
average limit as the stand-in for RMS, 60 clock nets of the 120 MHz macro and 99 of the grade exceed it at the fast
corner, up to 235% and 275% (the grade's is worse than 1.2's 219%), at a single-cut Via1 or a 0.16 um Metal1 wire
beside a clock buffer. Signal nets stay within 63% in RMS.

.. code-block:: text

   fast clock: 99 nets over 100%, highest clknet_6_10_0_clk_root11775 at 0.991 mA, 275% of 0.36 mA (Metal1 0.16 um)
   EM OPEN: every grid element and every net within its average limit at 105 C; 114 nets over the average limit in RMS, and the limits are not derated to 125 C, for which the kit gives no rule

``make views`` ran for both grades within r35, and ``flow/check_views.py --footprint`` passed on both grades' views
against the abstract of release 1.0, rebuilt from its commit ``c810c77`` (final DEF da2ce0d0...1027 again): same
size, the same 224 pins in shape and layer, and no obstruction that differs.

Final DEFs (SHA-256 of ``final/ambleside_fec.def``): 120 MHz
``656a864b083afb118ad9fe622cd38929fe8ebdb4551deea9ad379d8e1544e8d5``, 140 MHz
``d891aafa3740e5aa8c02502d555c99d73b889c8c1d851e043fb776b03e98b5f8``.

Run r36 is the sign-off command with ``--release`` on both builds of r35, side by side at 6 threads each, with
output folders of their own.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults

Each took about 20 minutes. The command left the kit's extra DRC rules out of the release runs, as for any release
of over 10,000 cells; they passed in r35 on the same layouts.

The clock report of release 1.2 comes from a rebuild of its layouts (the same DEFs as r31). The grade's register
skew is 29% worse at the slow corner and 82% worse at the fast one than in 1.2, past the 10% that the clock tree's
target allows, with no rule on the tree to explain it; its insertion delay is 4% and 3% longer. The 120 MHz macro's
tree is better on all four figures.

CI (``.ci/run`` on a clean clone of ``9125bf5``, the release commit with the first documents, with an empty
``HOME``, beside the release bars) passed its 19 steps in 7 min 21 s, the tie checks among them.

Not run: DRC with the kit's extra rules on the trial layout, the density deck (which stays out of the default
sign-off), and the characterization's own ``--check`` in CI.
