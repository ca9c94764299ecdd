r19: sign-off with the clock gates on scan_en and the metal fill
================================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran at commit ``8766fe4`` from a clean clone beside the locked
limits. It rebuilt every stage from nothing, with the clock gates' test enable on ``scan_en`` (R18), the tree's
first branching cell at the centre and Metal2's reserve at 0.25 (r18), and the metal fill stage (r15). The
sign-off command and every project check passed, in 36 minutes 38 seconds on 8 threads, 34.5 of them in DRC.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 146 s
   PASS  gatesim      24 of 24 items passed, 344 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  lvs          12 of 12 items passed, 797 s
   PASS  drc          3 of 3 items passed, 2069 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   signoff: the sign-off command and every project check passed

The goals now include the frozen die (2,699,972 um², at most 2,700,000). The worst functional setup path moved
out of the shift network. It runs from the scheduler's ``lane_block[2]`` to lane 29's edge-message register, at
+1.399 ns, and the worst path through the shift network has +1.206 ns by the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (``41c927b``)
     - r19 (``8766fe4``)
   * - Setup slack, func, slow / typical / fast
     - +0.809 / +2.448 / +2.944 ns
     - +1.399 / +2.396 / +2.897 ns
   * - Setup (recovery) slack, shift, slow
     - +0.349 ns
     - +0.418 ns (``rst_n`` to a scheduler register's clear)
   * - Hold slack, fast / slow
     - +0.077 / +0.248 ns
     - +0.091 / +0.198 ns
   * - Clock latency, skew, slew (sign-off, registers)
     - 1.674 ns, 0.110 ns, 67 ps
     - 1.737 ns, 0.153 ns, 67 ps
   * - Port skew
     - 0.052 ns
     - 0.043 ns
   * - Synthesized cells, registers
     - 37,604, 5,997
     - 38,154, 5,997
   * - Placed cells, cell area, utilization
     - 45,295, 732,624 um², 51.9%
     - 45,370, 733,007 um², 51.9%
   * - Wire length, router violations, DRC
     - 3.59 m, 0, 0
     - 3.48 m, 0, 0
   * - Power, typical corner, sustained workload
     - 29.3 mW
     - 28.6 mW
   * - Static IR drop, VDD / VSS (75.6 um TopMetal2 grid)
     - 0.066% / 0.060%
     - 0.067% / 0.058%
   * - Lines and branches covered
     - 98.8% / 97.8%
     - 98.8% / 97.8%
   * - Mutants caught, all / control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Latency, codeword interval
     - 12,160, 12,288 cycles
     - 12,160, 12,288 cycles

The synthesized cell count is the machine's, not the change's. The netlist of commit ``a18a94d``, whose RTL is
that of r13, also counts 38,154 cells on this machine (``signoff run --only size``), and the test-enable change
only moves a wire.

The project's checks on the same build:

.. code-block:: text

   clock_gate_test_enable   pass 10 gates on scan_en
   lane_groups              pass u_post0 84 of 362 um (84 to its pins), u_post1 149 of 398 um (149 to its pins),
                            u_post2 335 of 362 um (473 to its pins), u_post3 188 of 398 um (188 to its pins)
   root                     pass clkbuf_0_clk_root12067 6.1 um from the die's centre
   slow_register_skew       pass 0.140 ns over 5997 registers (at most 0.25)
   slow_sram_lead           pass 16 pins lead by 0.771 to 0.852 ns (0.60 to 1.00)
   fast_register_skew       pass 0.099 ns over 5997 registers (at most 0.15)
   XPROP PASS: 25727 cycles, outputs known after reset, after BIST and through one codeword (four_state, 1 s)
   SCAN PASS: chains of 749 749 749 749 749 749 749 750 flops, 1516 shift cycles (2 s, build/final/ambleside_fec.v)
     wire share     1.635 ns, 25.4% of the delay with wires       (worst path through the shift network)
     wire share     2.160 ns, 66.2% of the delay with wires       (u_post0's read registers to the first stage)

The sign-off's extraction leaves the metal fill out (run r15), so its slack does not count the fill's 6% of wire
capacitance. The flow's own extraction, which the hand-off SPEF and ``make path_report`` use, counts it and gives
+1.194 ns on the worst functional setup path. The density deck is not part of this run (see r15 and r20).
