r11: sign-off of the frozen RTL
===============================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit ``74fdd53`` rebuilt every stage from nothing (synthesis to
GDS, the views and the picture, about 3 minutes on 8 threads), ran the sign-off command in full, every mode at
every corner, and then the project's own checks. The sign-off took about an hour, most of it in DRC with the kit's
extra rules (52 minutes).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3106 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   signoff: the sign-off command and every project check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.426 / +2.378 / +2.911 ns
   * - Setup slack, shift, slow
     - +0.036 ns (``rst_n`` through the reset bypass, 4.0 ns bound)
   * - Hold slack, func and shift, fast / slow
     - +0.087 / +0.231 ns
   * - Clock latency, skew, slew (sign-off, registers)
     - 1.803 ns, 0.149 ns, 67 ps
   * - Port skew
     - 0.062 ns
   * - Synthesized cells, registers
     - 37,584, 5,995
   * - Placed cells, cell area, utilization
     - 46,108, 737,584 um2, 52.1%
   * - Wire length, router violations, DRC
     - 3.50 m, 0, 0
   * - Power, typical corner, sustained workload
     - 28.5 mW
   * - Static IR drop, VDD / VSS, 75.6 um feed points
     - 0.052% / 0.050%
   * - Lines and branches covered
     - 98.3% / 96.8%
   * - Mutants caught, all / control
     - 90% / 80%
   * - Latency, codeword interval, throughput
     - 12,160 cycles in every run, 12,288 cycles, 5.0 Mb/s

The project's checks in the same run:

.. code-block:: text

   slow_register_skew     pass 0.169 ns over 5995 registers (at most 0.25)
   slow_sram_lead         pass 16 pins lead by 0.789 to 0.871 ns (0.60 to 1.00)
   fast_register_skew     pass 0.068 ns over 5995 registers (at most 0.15)
   fast_sram_lead         pass 16 pins lead by 0.318 to 0.384 ns (0.20 to 0.60)
   XPROP PASS: 25727 cycles, outputs known after reset, after BIST and through one codeword (four_state, 1 s)
   SCAN PASS: chains of 748 749 749 749 749 749 749 749 flops, 1514 shift cycles (2 s, build/final/ambleside_fec.v)
   start u_shift.fine[225]$_DFF_P_
   end u_lane[28].u_node.min2[2]$_DFFE_PP_
   slack 1.117 ns (MET)
   cell delay 6.509 ns, wire delay 0.008 ns, wire share 0.1%

The worst path through the shift network leaves its first register stage and ends in a lane's second-minimum
register, with 1.117 ns of slack at the slow corner. The figure comes from the flow's own extraction of the
signed-off layout (``make shift_path``), not from the sign-off command's, which reports only the five worst paths
of each group. The wires' RC delay along it is 8 ps; their capacitance is counted in the drivers' cell delays.

What was not checked: the kit's density rules (sign-off notes "density was not checked"), the inside of the SRAM
macros (black boxes in DRC and LVS, as the kit's), glitch power, and timing of the scan shift mode at the chip
level. The shift-mode setup slack of +0.036 ns is thin, since the reset bound of 4.0 ns also applies in shift; it
passes, and a looser bound in shift would need a reason of its own.
