r40 and r41: release 1.4 signed off from clean clones, and its release bars
===========================================================================

Run r40 is ``make signoff SIGNOFF_FLAGS=--record`` from clean clones of commit ``afd7b67``, one clone for each
grade side by side (the grade's clone built the 120 MHz macro first, which its ``frozen`` check reads). Each
rebuilt its grade from nothing at 8 threads, ran the sign-off command at 7 threads and then the project's checks.

The first attempt, from commit ``50680a5``, was stopped after the sign-off command's electrical check had failed
on both grades:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 195 s
           fail fanout/func/slow_1p08V_125C: 46 pins over; worst rebuffer7039/X 19 (at most 8), rebuffer12696/X 15 (at most 8)

The shallower reset distribution of run r38 had joined nets up to 19 loads, and since those nets are kept from the
later repairs nothing brought them back within the library's fanout of 8. Two joins along a chain in one pass
added their fanouts past the join's own bound. The join now counts loads against the library's 8 and lets a net
take part in one join a pass (commit ``afd7b67``). The sign-off's electrical, slack and power checks passed on
both grades of the fixed flow before the second attempt, and the new layouts' project checks were read first:
the victims of the noise analysis moved (below), and the crosstalk row and open kinds of ``tb/pending`` follow
them.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   signoff: ambleside_fec open, listed in tb/pending: ties crosstalk em
   signoff: every other project check passed for ambleside_fec
   SIGNOFF PASS ambleside_fec_140: 31 passed; not applicable: levels, faults, record
   signoff: ambleside_fec_140 open, listed in tb/pending: ties crosstalk em
   signoff: every other project check passed for ambleside_fec_140

The final DEFs equal those of the check builds made at 4 threads from the same commit before the second attempt,
so the flow gives the same layout at 4 and 8 threads here. The project's checks footprint, spares, the floorplan
and scan check, the clock report, the four-state reset runs, the scan shift of the final netlists, the
shift-network report, ``path_report`` and the lane report passed on both grades. ``make ties`` ended open on the
tied SRAM inputs, ``make crosstalk`` on glitches into data (and, at 120 MHz, one into a scan input in the shift
mode), and ``make em`` on the RMS of the clock nets. The sign-off took about 45 minutes for each grade, DRC
(41 minutes) the longest of its checks.

.. code-block:: text

   crosstalk: OPEN, every miss is of a kind named open: glitch-data, glitch-shift
     glitch of 0.749 V, 0.079 ns on u_lane[27].u_node.edge_out[3] into _43002_/A (combinational, curve 0.619 V) at the fast corner in the functional mode, hold
   fast clock: 20 nets over 100%, highest clknet_2_1__f_clk_root11996 at 0.948 mA, 158% of 0.60 mA (Metal2 0.20 um at (855.84, 935.76))
   ties: OPEN, 1025 faults, every one of a kind named open: sram-far

.. list-table:: Release 1.3 (run r35) against 1.4 (run r40)
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.3
     - 120 MHz, 1.4
     - 140 MHz, 1.3
     - 140 MHz, 1.4
   * - Setup, functional / scan shift (sign-off)
     - +1.571 / +0.401 ns
     - +1.609 / +0.337 ns
     - +0.448 / +0.260 ns
     - +0.383 / +0.338 ns
   * - Hold (sign-off)
     - +0.114 ns
     - +0.116 ns
     - +0.105 ns
     - +0.103 ns
   * - Crosstalk bound, setup functional / shift, hold
     - +0.796 / +0.200, +0.010 ns
     - +0.680 / +0.007, +0.061 ns
     - +0.023 / -0.037, +0.029 ns
     - +0.231 / +0.182, +0.036 ns
   * - Noise victims, slow / fast
     - 8 / 21
     - 2 / 2, and 0 / 1 in shift
     - 17 / 40
     - 2 / 2
   * - Clock nets over the RMS stand-in, fast
     - 60, up to 235%
     - 20, up to 158%
     - 99, up to 275%
     - 29, up to 227%
   * - Register skew, slow / fast
     - 0.118 / 0.064 ns
     - 0.152 / 0.050 ns
     - 0.157 / 0.091 ns
     - 0.137 / 0.044 ns
   * - Cells placed, standard-cell area
     - 56,546, 931,373 um2
     - 57,855, 960,355 um2
     - 56,200, 939,504 um2
     - 58,456, 975,559 um2
   * - Utilization
     - 59.5%
     - 60.6%
     - 59.8%
     - 61.2%
   * - Power, typical corner, sustained workload
     - 29.3 mW
     - 29.8 mW
     - 34.4 mW
     - 35.2 mW

The 120 MHz macro's scan-shift recovery under the bound is +0.007 ns, down from +0.056 ns on the layout of the
first attempt: the fanout fix left more buffers in the reset distribution (388 taken out, against 436). Its noise
victims moved with the layout, as the crosstalk row of ``tb/pending`` says.

``make views`` ran for both grades within r40, and ``flow/check_views.py --footprint`` passed on both grades' views
against the abstract of release 1.0, rebuilt from its commit ``c810c77`` (final DEF da2ce0d0...1027 again): same
size, the same 224 pins in shape and layer, and no obstruction that differs.

Final DEFs (SHA-256 of ``final/ambleside_fec.def``): 120 MHz
``9bdd5ab8b61ad33fbc83be953238af845d48187d45dbf7d80ca1bff117674a5f``, 140 MHz
``36ba443076d8f68a7346d569f546e850f44d3fe4464c4f8b65b6bfbae9104db8``.

Run r41 is the sign-off command with ``--release`` on both builds of r40, with output folders of their own, at
6 threads each beside the grade's project checks.

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults

Each took about 21 minutes. The command left the kit's extra DRC rules out of the release runs, as for any release
of over 10,000 cells; they passed in r40 on the same layouts.

The clock report of release 1.2 comes from the rebuild of its layouts for run r35. Against it, the 120 MHz
macro's tree is within 10% on every figure, and the grade's is on every figure but the register skew at the slow
corner, 0.137 ns against 0.122 ns (12% over), which stays open.

Not run: DRC with the kit's extra rules beyond the sign-off's own, the density deck (which stays out of the
default sign-off), the kit's DRC on a layout with the widened clock pieces (``clock_wide_tapers``), and the
characterization's own ``--check`` in CI.

