r13: sign-off after the review cases R11 to R15
===============================================

The RTL changes for R11 and R14, the new bench runs and the channel-mouth entrances of r12 were first signed off
in a trial run at commit ``288b61e``, from a clean clone. Two items failed there:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 45908 loaded nets have no or partial parasitics (unrouted or open?): net8369
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=timing_loop: fails from ones: BENCH FAIL test=timing_loop: 12329 mismatches, after:
         MISMATCH edge 61376: phase_corr 110, expected 109

**Parasitics.** LVS passed in the same run, so ``net8369`` is connected, but the sign-off's extraction split it
into two pieces. It is a chain of repair buffers, and at one point four Metal2 wire ends and a Via1 meet. The
extraction with the same rules on the same DEF, repeated outside the sign-off, gave the same two pieces. Moving
the wrong-way Metal4 jog of the net, merging its paths or removing the Metal3 patch changed nothing, and each of
the other six nets with a four-way junction, none of them at a via, extracted whole. No net of r11 had such a
junction at a via. The ECO stage now routes again every net that ``flow/junction_nets.py`` finds with four or more
wire ends of one layer at a via on the filled layout, and the GDS step fails if the final DEF still has one
(commit ``41c927b``). Routed again, ``net8369`` took another path and extracted whole, with every other net.

**Gate-level simulation.** The run started from all ones failed at the fourth codeword's correction, in the
synthesized and in the final netlist. Before reset acts, ``phase_valid`` and ``phase_corr`` come from the
registers' initial state, and the testbench's front end took that strobe as an offset of -1 unit. Its first
codewords then left the pulses 101 units off instead of 100, and the error rounded one step apart later. The
front end now takes strobes only from the check start on (commit ``db38c75``), as the rest of the bench does.

``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit ``41c927b`` then rebuilt every stage from nothing, ran
the sign-off command in full and the project's own checks, in 52 minutes on 8 threads, 50 of them in DRC.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  drc          3 of 3 items passed, 2989 s
   SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   signoff: the sign-off command and every project check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Setup slack, func, slow / typical / fast
     - +0.426 / +2.378 / +2.911 ns
     - +0.809 / +2.448 / +2.944 ns
   * - Setup (recovery) slack, shift, slow
     - +0.036 ns
     - +0.349 ns (``rst_n`` to an output register's clear)
   * - Hold slack, fast / slow
     - +0.087 / +0.231 ns
     - +0.077 / +0.248 ns
   * - Clock latency, skew, slew (sign-off, registers)
     - 1.803 ns, 0.149 ns, 67 ps
     - 1.674 ns, 0.110 ns, 67 ps
   * - Port skew
     - 0.062 ns
     - 0.052 ns
   * - Synthesized cells, registers
     - 37,584, 5,995
     - 37,604, 5,997
   * - Placed cells, cell area, utilization
     - 46,108, 737,584 um2, 52.1%
     - 45,295, 732,624 um2, 51.9%
   * - Wire length, router violations, DRC
     - 3.50 m, 0, 0
     - 3.59 m, 0, 0
   * - Power, typical corner, sustained workload
     - 28.5 mW
     - 29.3 mW
   * - Static IR drop, VDD / VSS
     - 0.052% / 0.050%
     - 0.066% / 0.060%
   * - Lines and branches covered
     - 98.3% / 96.8%
     - 98.8% / 97.8%
   * - Mutants caught, all / control
     - 90% / 80%
     - 90% / 75%
   * - Latency, codeword interval
     - 12,160 and 12,288 cycles
     - 12,160 and 12,288 cycles, in all twelve runs

The project's checks in the same run:

.. code-block:: text

   slow_register_skew     pass 0.105 ns over 5997 registers (at most 0.25)
   slow_sram_lead         pass 16 pins lead by 0.791 to 0.821 ns (0.60 to 1.00)
   fast_register_skew     pass 0.064 ns over 5997 registers (at most 0.15)
   fast_sram_lead         pass 16 pins lead by 0.330 to 0.361 ns (0.20 to 0.60)
   XPROP PASS: 25727 cycles, outputs known after reset, after BIST and through one codeword (four_state, 1 s)
   SCAN PASS: chains of 749 749 749 749 749 749 749 750 flops, 1516 shift cycles (3 s, build/final/ambleside_fec.v)
   start u_shift.fine[9]$_DFF_P_
   end u_lane[1].u_node.min2[2]$_DFFE_PP_
   slack 0.865 ns (MET)
   cell delay 6.761 ns, wire delay 0.002 ns, wire share 0.0%

The worst path through the shift network now starts at the first register stage of lane 1's byte and ends in a
lane's second-minimum register, with 0.865 ns of slack at the slow corner and 2 ps of wire RC delay, from the
flow's own extraction (``make shift_path``).

Mutant survivors at the default draw are those of r11, and the bars pass. With ``--seed 1`` the general bar is
missed, 24 of 30 with 3 proved equivalent. Those survivors act in one lane each (a stuck ``sign_change``,
``parity`` or ``sum`` bit), in cases of the early stop or of saturation that no run reaches. This draw is not
part of the sign-off, and it stays listed. ``decision_word[11]`` inverted is still reported as a survivor. The
same inversion written by hand into a scratch copy of the RTL (on the bits that reach ``pass_dec``) is caught by
every run tried, ``workload``, ``timing_loop``, ``rounds`` and ``background``, so the sign-off's mutant of that
name must act elsewhere, and we have not found where. Not checked, as in r11: the kit's density
rules, the inside of the SRAM macros, glitch power, and scan shift timing at the chip level.
