Release 1.5
===========

Release 1.5 of Ambleside-FEC adds ``phase_limit`` to the status word (bit 13) as a metal-only change on release
1.4's layouts. Its base is release 1.4, commit ``afd7b67``, whose base layers stand, and the change is commit
``b809bfc``, where the RTL, model, bench and case changes are patches under ``eco/`` and the layouts take the new
logic through spare cells of both grades. The base's RTL, design descriptions, constraints, flow scripts, locked
bench and cases are those of release 1.4, and CI rebuilds both bases from them and compares their final DEFs with
the released hashes. ``signoff run`` of each grade's ECO configuration gave SIGNOFF PASS on
the ECO layouts (run e04), with the base's limits, the patched RTL, bench and cases, the frozen base layers, pins,
pin order and outline, and the change's own targets of no cell added, removed, resized or moved. Its release bars
passed on both ECO builds (run e05). The project's checks on the ECO layouts end as on the base, with the same open items of ``tb/pending``.


The change
----------

Bit 13 of the status word is 1 when the value that ``phase_corr`` takes at the codeword's first output word came
from a loop-filter sum that the clamp held at 2047 or -2048, and 0 otherwise and after reset. A sum of exactly
2047 or -2048 passes unchanged and gives 0, and the integrator's own saturation never sets the flag. The flag is
taken at the filter's update and sent with the status word of the same codeword. The schedule allows no update
while a codeword's words are leaving, so one register is enough. Ports, latency (12,160 cycles), throughput, the
other fields and the configuration packets are unchanged. The interface and the specification give its timing,
and the design review's C1 the change request.

The patched RTL has one register more (5,998). In gates it is a flop with a hold multiplexer and an OR of the two
clamp conditions, and an AND with the status strobe into the next state of ``m_axis_tdata[13]``. The ECO stage
(``make eco``) takes them from two spare modules of each grade, found near the logic they join, and routes the 20
nets of the change on Metal1 to Metal3 with every other net held.

.. list-table:: Spare cells used (distance from the logic they join)
   :header-rows: 1
   :widths: 22 22 16 20 20

   * - Cell
     - Master
     - Joins
     - 120 MHz
     - 140 MHz
   * - ``spare_8_flop_0``
     - ``sg13g2_sdfrbp_1``
     - filter
     - 57.0 um
     - 72.2 um
   * - ``spare_8_mux2_0``
     - ``sg13g2_mux2_2``
     - filter
     - 53.2 um
     - 69.2 um
   * - ``spare_8_or2_0``
     - ``sg13g2_or2_2``
     - filter
     - 52.3 um
     - 68.4 um
   * - ``spare_8_buf_0``
     - ``sg13g2_buf_8``
     - filter
     - 54.6 um
     - 70.3 um
   * - ``spare_16_and2_0``
     - ``sg13g2_and2_2``
     - status bit
     - 54.5 um
     - 98.2 um
   * - ``spare_16_or2_0``
     - ``sg13g2_or2_2``
     - status bit
     - 51.7 um
     - 96.3 um

The new register takes the timing gate's clock leaf, the filter's reset net and the ``scan_en`` tree, each within
the fanout limit of 8, and joins scan chain 0 by metal, which grows from 749 to 750 flops in both grades (the
hand-off's scan description with it). No cell was added, removed, resized or moved, fill included.

Results
-------

.. list-table:: ECO layouts against their base (runs e04 and r40)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Cells added, removed, resized, moved (``frozen``)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again, other nets changed (``make eco-nets``)
     - 20, none
     - 20, none
   * - Two-cut vias on clock nets, base and ECO
     - 12,600 and 12,603
     - 13,049 and 13,051
   * - Masks changed (``make eco-masks``), none below Metal1
     - 5: Metal1 to Metal3, Via1, Via2
     - 7: Metal1 to Metal4, Via1 to Via3
   * - Setup, functional, slow / typical / fast (base the same)
     - +1.609 / +2.704 / +3.113 ns
     - +0.383 / +2.109 / +2.314 ns
   * - Setup, scan shift, slow / typical / fast (base the same)
     - +0.337 / +1.652 / +2.376 ns
     - +0.338 / +1.635 / +2.357 ns
   * - Hold, both modes, slow / typical / fast (base the same)
     - +0.290 / +0.201 / +0.116 ns
     - +0.286 / +0.191 / +0.103 ns
   * - Worst new path, slow corner, flow's extraction
     - ``u_timing.proportional[0]`` to ``spare_8_flop_0``, +1.950 ns
     - ``u_timing.integrator[4]`` to ``spare_8_flop_0``, +1.077 ns
   * - Scan chains
     - chain 0 at 750, the others 749 or 750
     - the same
   * - Bench, latency, interval
     - 15 of 15 items with the new cases, 12,160 and 12,288 cycles
     - the same
   * - Power, IR drop
     - 29.8 mW, 0.055%
     - 35.2 mW, 0.065%
   * - Hand-off views (``make eco-views``), footprint against release 1.0's abstract
     - pass
     - pass

Every sign-off slack of the ECO equals the base's to the picosecond, since no path of the base runs through the new
logic and the worst new path has over a nanosecond to spare. The masks changed are set by the flag's run from the
loop filter at the band's west end to the output unit at its east end, 1.6 mm, which needs Metal3 beside Metal2.
In the grade, the tie net that the used spares' inputs leave had a 7.6 um hop on Metal4 in the base and is routed
again on Metal2 and Metal3, which changes Via3 and Metal4 as well (two cuts, three shapes). Trimming such tie
nets at the pins they lose, rather than routing them again, would keep the grade at five masks and was not done.

The new bench cases (both ends of the clamp, one inside and outside each limit, early stop and the caps, a reset
between the clamp and the status word, back-to-back codewords) fail on the released RTL and on both grades'
release 1.4 netlists and pass on the patched RTL and on both ECO netlists (run e04).
The sustained run still shows every codeword at exactly 12,160 cycles.

.. list-table:: Final files of the ECO (run e04, SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - 120 MHz, ``eco/final/ambleside_fec.def``
     - 35124b7e8cfd314eeab93595bee5dbe04caa9cb864f4d3e11bd42bdcbb456b8b
   * - 120 MHz, ``eco/final/ambleside_fec.gds``
     - b9da0bb069c9cf163bfad2f0c9d00ad5da385b050d413ecb54cd232eb43fe06c
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.def``
     - 29f1d44db12df83c209bdc0e63db3c59cd45abb422d81de804f487a07d4edf3e
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.gds``
     - 5b02905066500f6f47d6db4f39eff39807593e029045b90b4f016321347a72a5

The bases are release 1.4's final DEFs 9bdd5ab8...4a5f (120 MHz) and 36ba4430...4db8 (140 MHz), with GDS
f1d24f26...bfada and 9494b414...653c. Releases 1.0 to 1.4 stay buildable from their commits, and CI rebuilds
release 1.4's bases from main with their released DEF hashes (run e04's CI, 22 steps in 10 min 49 s).


Open and not checked
--------------------

* The open items of release 1.4 stand for the ECO layouts too (``tb/pending``): the noise victims behind
  size-16 drivers and on SRAM tie nets, the clock nets over the RMS stand-in, and the tied SRAM inputs beyond the
  tie reach. The ECO adds no victim and no clock net over the stand-in to them.
* The metal fill of Metal1 to Metal3 is put back over the whole block, so 2,558 Metal2 fill shapes (120 MHz)
  differ from the base's on masks that the change already touches.
* The worst new path is timed in the flow's extraction. The sign-off's slack checks saw no change in any worst
  path.
* ``make signoff`` runs the base and the ECO configurations of both grades in one command. This release's ECO
  sign-off was run on the clones of run r40, whose bases are the released ones, rather than in one command from a
  new checkout.

