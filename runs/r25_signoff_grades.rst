r25: sign-off of both grades, recorded
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ``b202940`` from a clean clone beside the locked limits. It
rebuilt the 120 MHz macro and the 140 MHz grade from nothing, ran the sign-off command on each in turn, with 7
threads and ``--record``, and then the project's checks on each. Both configurations gave SIGNOFF PASS and every
project check passed, in 72 minutes 58 seconds, 34 and 33.6 minutes of it in the two DRC runs.

.. code-block:: text

   ambleside_fec: PASS  slack        39 of 39 items passed, 171 s
   ambleside_fec: PASS  drc          3 of 3 items passed, 2106 s
   ambleside_fec: SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   ambleside_fec_140: PASS  slack        39 of 39 items passed, 147 s
   ambleside_fec_140: PASS  frozen       3 of 3 items passed, 245 s
   ambleside_fec_140: PASS  drc          3 of 3 items passed, 2017 s
   ambleside_fec_140: SIGNOFF PASS ambleside_fec_140: 31 passed; not applicable: levels, faults, record
   signoff: the sign-off command and every project check passed for grades 120 140

The 120 MHz macro's final DEF has the SHA-256 ``da2ce0d0a7aee954019c5b33cf31672346c034a60ad737ed8fa1fe0cdf6b1027``,
the same file as the layout of r19 and r21, so release 1.0's layout is rebuilt unchanged and its recorded figures
did not move (``runs/signoff.csv`` kept its rows). The grade's final DEF has the SHA-256
``5ed394fa9f399ee6086e5ca2fc73eccb69fe12e7fd30a6cc8a4655d8ec234a3f``, the same as in r24, and its figures are now
recorded under ``ambleside_fec_140``. The grade's ``frozen`` check holds its pins, pin order and outline to the
120 MHz final DEF.

.. list-table:: Figures of both grades (sign-off unless named)
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Setup slack, func, slow / typical / fast
     - +1.399 / +2.396 / +2.897 ns
     - +0.355 / +2.138 / +2.354 ns
   * - Setup (recovery) slack, shift, slow
     - +0.418 ns
     - +0.228 ns
   * - Hold slack, fast / slow
     - +0.091 / +0.198 ns
     - +0.080 / +0.232 ns
   * - Worst setup and hold with the fill counted (``make path_report``)
     - +1.194 / +0.094 ns
     - +0.226 / +0.093 ns
   * - Clock latency, skew, slew (registers)
     - 1.737 ns, 0.153 ns, 67 ps
     - 1.740 ns, 0.188 ns, 67 ps
   * - Port skew
     - 0.043 ns
     - 0.089 ns
   * - Cells after synthesis, placed
     - 38,154, 45,370
     - 36,628, 45,781
   * - Standard-cell area, wire
     - 733,007 um², 3.48 m
     - 732,981 um², 3.52 m
   * - Power, typical corner, sustained workload
     - 28.6 mW
     - 33.1 mW
   * - Static IR drop, TopMetal2 grid
     - 0.067% VDD, 0.058% VSS
     - 0.059% VDD, 0.059% VSS
   * - Codeword interval, latency, decoded rate
     - 12,288, 12,160 cycles, 5.0 Mb/s
     - 12,288, 12,160 cycles, 5.83 Mb/s
   * - Coverage, mutants
     - 98.8% / 97.8%, 27 of 30, 15 of 20
     - the same
   * - Shift network, worst path and longest bus (``make shift_path``)
     - 25.4%, 66.2% of the delay in wires
     - 22.9%, 68.2%
   * - Lane group 2 (``make check``)
     - 335 of 362 um
     - 328 of 362 um
   * - Clock tree root from the die's centre (``make clock_report``)
     - 6.1 um
     - 24.9 um

Two figures of the grade were measured after this run on a build of the same commit whose final DEF is the same
file. ``make GRADE=140 ir_ends`` gave 0.249% on VDD and 0.241% on VSS with the straps fed at their ends only
(0.216% and 0.198% at 120 MHz, r20). The kit's density deck (``signoff run signoff/ambleside_fec_140.toml --only
drc -D decks=signoff/ambleside_fec.density.toml``) failed on the same two whole-die rules as the 120 MHz layout,
AFil.g (Activ 32.47% against 35%) and TM2.c (TopMetal2 0%), and every metal met its bounds: Metal1 40.45%,
Metal2 36.32%, Metal3 36.32%, Metal4 43.32%, Metal5 46.14%, TopMetal1 44.89%.

The grade draws 16% more power than the 120 MHz macro, close to its 17% faster clock. Its setup margin with the
fill counted, 0.226 ns, is 3.2% of its period, against 14% at 120 MHz.
