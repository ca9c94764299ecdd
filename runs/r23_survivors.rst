r23: the survivors decision_word[11] and slots_valid at the ports
===================================================================

The default mutant draw at commit ``2027cf8`` (``signoff run signoff/ambleside_fec.toml --only mutants -j 4``)
passes both bars with the survivors of r14, and its proof step gave no answer on either of the two below within
its time limit:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 275 s
   note: survivor 26 (all): rtl/decode_scheduler.v:498: u_scheduler.decision_word[11] inverted (Yosys's $dff, pin Q, bit 11 of 32)
   note: survivor 111 (control): rtl/timing_tracker.v:52: u_timing.slots_valid is never reset

Both had been judged harmless from the RTL alone, in r14 and in the release 1.0 notes. This run checks them with
the model and with differential simulations of the RTL against a changed copy of it, which compare every output
port in every cycle (``make survivors`` at commit ``01d4801``, 2 min 47 s on four threads). Neither changes any
port in any run.

.. code-block:: text

   survivors: 12 cases and 384 random codewords compared
   survivors: 114 runs, every survivor copy equal at the ports, every control seen to differ

The comparison was seen to catch a difference through three controls, each a change that should act and did.
The runner fails when a copy meant to be equal differs (tried with the read inversion below named as a survivor)
and when a simulation gives no result (tried with the kit's models missing). The model probe fails on a missing
case and on an expected file with one bit of a word flipped.

decision_word[11]
-----------------

The estimation and timing passes read the final decisions of block column c from ``decision_word``, one byte a
history word, as ``pass_dec``. Bit 8s + b of the register is slot 32c + 8s + b, so bit 11 is slot 32c + 11 of
each of the 48 columns. It reaches the class means of rounds 2 and 3, the timing error and ``pulse_seen``, which
gives the status word's ``no_pulse`` and, through it, the success flag. The output words do not read it.

The mutant inverts the register's Q pin for every reader, and the register's hold path is one of them, so in
every cycle without a load the bit takes its own inverted value and toggles. Column c is loaded at the end of
cycle 5c + 5 of a pass and byte s is read in cycle 5c + 6 + s. Byte 1 is therefore read two cycles after the
load, when the bit is right again, in every pass and whatever the data. Bits 0 to 7 and 16 to 23, read an odd
number of cycles after the load, would be seen inverted.

The model probe (``python3 -m model.survivors``) first checks that the unchanged model gives every case's
expected words and corrections, then decodes with slot 32c + 11 inverted where the passes read it. That changes
outputs in all twelve cases and in 383 of 384 random codewords (12 signal and background levels, timing offsets
0 and 0.15, configured background 64 and 4): the timing error in 377, ``phase_corr`` in 252, decoded bits in 163,
iterations in 15, the bound flag in 7, rounds and success in 3 each. As inserted, the passes see the true bit, so
the model's outputs are its own. The differential runs agree with both readings.

.. list-table:: Outputs changed, bench cases and extra resets in the passes
   :header-rows: 1

   * - Run
     - Model, bit 11 at the read
     - RTL, bit 11 at the read
     - RTL, bit 3 as inserted
     - RTL, bit 11 as inserted
   * - workload
     - phase_corr (3 of 6, up to 2), 118 bits in 32 words
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - caps
     - phase_corr (7 of 9, up to 26), 246 bits, bound
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - background
     - phase_corr (3 of 4, up to 12), 68 bits
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - reset_slot
     - phase_corr (2 of 3, up to 2), 33 bits
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - reset_packet
     - phase_corr (3 of 3, up to 1), 103 bits
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - malformed_codeword
     - phase_corr (3 of 4, up to 2), 70 bits
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - malformed_packet
     - phase_corr (2 of 2, up to 5), 51 bits
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - bist
     - phase_corr (3 of 3, up to 1)
     - phase_corr
     - phase_corr
     - none
   * - extremes
     - phase_corr (7 of 17, up to 64), success, no_pulse, iterations, bound
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - rounds
     - phase_corr (6 of 6, up to 12), iterations, rounds
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - full_rate_packets
     - phase_corr (2 of 5, up to 1), 184 bits, bound
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - timing_loop
     - phase_corr (6 of 10, up to 5)
     - phase_corr
     - phase_corr
     - none
   * - rounds, reset in the round-2 estimation pass
     - not run
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none
   * - workload, reset in the first timing pass (rst_n, and bist_en)
     - not run
     - phase_corr, m_axis_tdata
     - phase_corr, m_axis_tdata
     - none

With the mutant as inserted, ``pass_dec`` never differed from the RTL's in any of the 15 runs. The model and the RTL
agree where both ran, for example ``workload``'s first correction goes from 28 to 27 at edge 24,456 and 32 of its
data words change. The pass schedule restarts with the pass counters on every entry to a pass. The one exit that
restarts the pass time without the counters, the timing pass taken from an unfinished load when the front end is
late, was never reached. A monitor in a scratch copy of the differential bench, over the six cases with later
rounds, found the latest estimation pass starting at timer 7,035 and its load ending at 7,606. A round may start up
to timer 11,140, which at the same 571 cycles ends at 11,711, before the latest timing pass start of 11,840.

slots_valid
-----------

Without its clear, ``slots_valid`` is a plain flop that takes ``timing_word`` at every edge of the timing unit's
gated clock, also in reset. The reset clears ``pass_valid``, so ``timing_word`` is 0, and the gate stays open
because ``slots_valid`` is part of the unit's ``wake``. The functional reset lasts at least two edges after
``rst_n`` rises, and ``bist_en`` enters through the same synchronizer, so the flop is cleared by the first of
those edges. Until then its only reader outside the reset is ``wake``, which opens the gate for one edge of a unit
held in reset. We also ran the worse reading, in which the flop holds its value through the whole reset.

.. list-table:: Outputs changed after an extra reset, workload and timing_loop
   :header-rows: 1

   * - Extra reset (4 cycles unless noted)
     - slots_valid at the reset
     - As inserted
     - Held through reset
     - phase_corr without reset (control)
   * - first timing word of the first pass
     - 1
     - none
     - none
     - phase_corr
   * - mid pass (97th word)
     - 1
     - none
     - none
     - phase_corr
   * - last word of the pass
     - 1
     - none
     - none
     - phase_corr
   * - one and three cycles after the last word
     - 0
     - none
     - none
     - phase_corr
   * - mid pass of the second codeword
     - 1
     - none
     - none
     - phase_corr, 0 against 28 from edge 35,401
   * - mid pass, rst_n low for one cycle
     - 1
     - none
     - none
     - phase_corr
   * - mid pass through bist_en, first and second codeword
     - 1
     - none
     - none
     - phase_corr
   * - timing_loop, third codeword's pass (rst_n, and bist_en)
     - 1
     - none
     - none
     - phase_corr, 0 against 102 from edge 39,444
   * - the twelve bench cases as they are
     - 0 at each of their resets
     - none
     - none
     - phase_corr from the start only

As inserted, the timing unit's registers equal the RTL's again from the first edge in reset, and when the flop
holds, from the second edge after the reset ends, so no later input can tell the two apart. The timing clock enable
differs in one cycle per reset as inserted and in up to 8 cycles per reset when the flop holds, a clock pulse or a
few into a unit held in reset. The control differs after the extra reset in all eleven placed runs. On the first
codeword its correction was still unknown at the reset, because it is also never reset at start-up, and on later
codewords the copy holds the last correction (28, and 102 in the closed loop) where the RTL gives 0.

None of the bench's own resets lands in a timing pass (``slots_valid`` was 0 at each of them). This changes no
answer here, because the mutant changes no port, but a mid-pass reset is not part of the bench.

Not checked
-----------

Nothing here is a proof. The sign-off's proof step gave no answer, and the runs cover the bench's stimulus, 14
placed resets and, in the model only, 384 random codewords. The runs are on the RTL in four states, not on the
netlists. A pulse on ``rst_n`` shorter than a clock period was not simulated, and the argument above relies on
the synchronizer's two edges. Scan mode, in which ``scan_mode`` bypasses the synchronizer, was not simulated. The
other survivors of the draw (6, 7, 92, 95, 97 and 105) and the other seeds were not looked at.
