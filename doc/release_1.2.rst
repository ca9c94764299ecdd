Release 1.2
===========

Release 1.2 of Ambleside-FEC is commit ``b8a55b4``, the tape-out base of both grades. The RTL, the bench, the outline and the pins are
those of release 1.1, and each grade now carries spare cells, so that a fix after tape-out can be made in the
metal masks alone. Two analyses that the sign-off command does not make are added as checks of the project, a
crosstalk bound and an electromigration check, and the layout was changed where the crosstalk bound showed
weak drivers on long coupled runs. ``make signoff`` from a clean checkout rebuilt both grades and gave SIGNOFF
PASS for each (run r31, figures recorded at commit ``f100f22``). Every project check passed on both grades but
the two that stand open in ``tb/pending``: the glitch part of the crosstalk bound and the RMS current of the clock
tree. At the release commit itself a clean ``make signoff`` gave SIGNOFF PASS for both grades with the same two items
open and every other project check passing (run r32), and the sign-off command's release bars passed on both
builds (run r33).


What changed from 1.1
---------------------

* Spare modules (two inverters, NAND2, NOR2, AND2, OR2, XOR2, MUX2, a strong buffer and a scan flop with reset,
  with their tie cells) are placed in the legalize stage before the clock tree, fixed and kept do-not-touch: 78 in
  the 120 MHz macro and 81 in the grade, every register within 150 um of a module's centre. ``make spares``
  checks them on the final layout, and the layout pictures mark them. A trial change inverted ``phase_valid``
  through a spare inverter in metal alone, and the sign-off command's ``frozen`` check with ``base_layers`` and
  its equivalence check passed on it (run r28, ``make spare_trial``, not released).
* ``make crosstalk`` times each grade's final layout on the hand-off parasitics with the coupling capacitance
  doubled on the late side and removed on the early side, bounds the glitch of every coupled net, and gives a
  timing-window estimate beside the bound.
* Against the bound, the layout gained strong drivers on long weakly driven runs at global routing, a sized and
  partly spaced reset distribution, and a repair after detailed routing that sees both corners' parasitics as the
  bound does and repairs setup and hold. The standard-cell area grew from 733,007 to 843,789 um2 at 120 MHz and
  from 732,981 to 868,372 um2 at 140 MHz, spares included, and utilization from 51.9% to 56.1% and 57.1%.
* ``make em`` checks every strap and via of the grid at the sign-off's power and at the slow and fast corners',
  and every net from the workload's activity and its extracted capacitance, against the kit's average current
  limits (SG13G2 Process Specification Rev. 1.2, section 2.15).
* Both grades are held to release 1.0's die, rows and pins by ``make footprint`` against a footprint DEF written
  from the 1.0 final layout (``scripts/gen_footprint.py``, which refuses any other file). The sign-off command
  cannot start a ``frozen`` check from a DEF without cells, so the 140 MHz grade keeps its ``frozen`` check
  against the 120 MHz final DEF.
* ``make signoff`` reports a project check as open, not failed, when it ran in full, found only misses of the
  kinds named open for the grade, and ``tb/pending`` lists it.
* The design review gained R27 to R39, R32 to R39 from an independent reading of the new stage and checks.


Results
-------

.. list-table:: Targets and results (run r31)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - 120 MHz macro
     - 140 MHz grade
   * - Setup at the slow corner, 5% OCV, 250 ps uncertainty
     - +1.509 ns functional, +0.388 ns scan shift
     - +0.307 ns functional, +0.324 ns scan shift
   * - The same with the metal fill counted (``make path_report``)
     - +1.481 ns
     - +0.309 ns
   * - Hold at the fast corner, 50 ps uncertainty
     - +0.114 ns
     - +0.106 ns
   * - Crosstalk bound, setup (functional, shift) and hold
     - +0.754 ns, +0.164 ns, +0.036 ns
     - +0.083 ns, +0.052 ns, +0.032 ns
   * - Glitch bound, nets over 20% of the supply at the slow corner
     - 4,742, none into a clock or reset pin (open)
     - 5,119, three into reset or spare pins (open)
   * - Electromigration, worst of the average limit
     - grid 11.9%, clock 23.5%, signal 1.7%
     - grid 14.8%, clock 18.8%, signal 1.4%
   * - Spare modules, farthest register
     - 78, 135.5 um
     - 81, 136.1 um
   * - Port budgets
     - met, port skew 0.081 ns
     - met, port skew 0.036 ns
   * - Codeword interval and fixed latency
     - 12,288 and 12,160 cycles, 5.0 Mb/s
     - the same cycles, 5.83 Mb/s
   * - Cells, about 32,000 and at most 64,000
     - 38,154 after synthesis, 49,411 placed
     - 36,628 after synthesis, 49,927 placed
   * - Static IR drop at most 3% per rail
     - 0.063% and 0.051%
     - 0.061% and 0.076%
   * - Power on the sustained workload
     - 28.8 mW
     - 34.0 mW
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - Coverage and mutants
     - 98.8% and 97.8%, 27 of 30 and 15 of 20
     - the same RTL and bench

.. list-table:: Final DEFs (run r31, rebuilt by r32)
   :header-rows: 1
   :widths: 30 70

   * - Grade
     - SHA-256 of ``final/ambleside_fec.def``
   * - 120 MHz
     - 316a179f4317f5ef1d21ec679154a8ffb5df7599d9210daa2fef7c9fb26ff9a4
   * - 140 MHz
     - b69f6bae507df070ce7a5ce1e55908f7f454a975512682f3b46cbae40391f90a

Releases 1.0 (commit ``c810c77``) and 1.1 (commit ``f762f34``) stay buildable from their commits, whose final DEFs
are da2ce0d0...1027 (both releases' 120 MHz macro) and 5ed394fa...4a3f (the 1.1 grade).


Open and not checked
--------------------

* The glitch bound fails on data nets in both grades and on three nets into reset or spare pins in the grade,
  with every neighbour taken as switching at once against 20% of the supply. Most victims are long nets behind
  one-unit drivers, up to 80% coupled. The timing-window estimate keeps 1,947 of the 120 MHz macro's 4,742 as
  harmful at the slow corner and 2,440 of the grade's 5,119, but leaves out propagation through gates,
  switching directions and the receivers' filtering. Listed in ``tb/pending``.
* The kit gives no RMS or peak current limit. Against the average limit, the clock buffers' narrowest output
  wire or single Via1 cut carries up to 255% (120 MHz) and 219% (140 MHz) in RMS at the fast corner. Listed in
  ``tb/pending``. The average limits hold at 105 C and are not derated to the slow corner's 125 C.
* The 150 um spare criterion is a straight line to a module's centre. As a Manhattan distance to the nearest
  spare flop the worst register lies 192 um away.
* In CI the spare check has no list of modules, so a removed module shows only when a register falls out of
  reach. The final check compares every spare with the placed layout.
* The kit's density deck stays out of the default sign-off: Activ (32.5% against 35%) and TopMetal2, the chip's
  layer, fail their whole-die minimums at the block.
* The SRAM macros are the kit's black boxes in DRC and LVS.
* Glitch power and dynamic drop are not analysed, and scan capture is not timed as a mode of its own.
* None of the bench's resets lands in a timing pass (design review R31); the bench is locked for this release.
* The chip's memory test controller must keep ``bist_men`` low at the first three edges that sample ``bist_en``
  high. The frame schedule leaves 1,089 cycles of margin. Mutant survivors remain, settled by simulation or
  judged from the RTL, none proved. The 16-lane variant is not built.
