Testbench of the phase_limit change
===================================

Release 1.5 adds bit 13 of the status word, ``phase_limit``. It is set when the loop filter's clamp changed the sum
behind the correction that goes out with the same codeword (specification, section Timing loop, and interface,
sections Output stream and Phase correction). We verify it with the released model, case generator and
testbench, each changed by a patch in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``eco/model/phase_limit.patch``
     - The filter step returns the flag with the correction, and the stream model puts it in bit 13 of the
       codeword's status word. Unit tests cover the specification's table and a reset between the update and the
       status word.
   * - ``eco/tests/gen_cases.patch``
     - Five new cases, case files written to a folder given with ``--out``, and the flag in the generator's
       printout.
   * - ``eco/tb/phase_limit.patch``
     - The bench reads ``eco/tests/cases``, runs several cases in one simulation, and checks the flag against
       ``phase_corr``.

``make eco-source`` applies them, and the RTL patches of ``eco/rtl``, to copies in ``build/eco_source``, and
writes the design descriptions that name the copies. The released files stay as they are, so the base still
rebuilds from them. The case files in ``eco/tests/cases`` are the patched generator's output for every case, the
released ones included, and ``make eco-cases-check`` compares them with a fresh run.

Steered codewords
-----------------

A new case needs loop-filter sums at chosen values, so its codewords are steered. Idle slots are dark, and every
pulse slot carries at least four photons, so the decisions are the codeword sent. The photons of each pulse are
split between the early and late halves so that early minus late over the pulses is exactly the error wanted. A
pulse that must be lost is sent dark, which adds nothing to the error whether the decoder finds it or not.

With kp = 0 and ki = 15 the integrator moves by at most one a codeword, so the sum is the error plus a small,
known integrator share. For example, sums of 2047 and 2048 take errors of 2047 and 2048 from an integrator of 0,
and the first is sent unchanged with the flag clear while the second is clamped to 2047 with the flag set. The
generator follows the filter codeword by codeword and checks every planned flag and correction against the model.

Cases
-----

The sign-off bench takes twelve runs, and the released bench has twelve, so each new case runs in the same
simulation as the released case nearest to it (``+test=extremes,limit_ends``). Each case starts with its own
reset, and the bench checks it in full before the next one starts.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Case
     - Runs after
     - Flag set in
     - Content
   * - ``limit_ends``
     - ``extremes``
     - 10 of 14
     - Raw gains drive the sum far past both ends, with the integrator of either sign behind it, down to the
       integrator's bound of −32767. There an error of −100 gives −2049 (set) and +100 gives −2048 (clear), both
       sent as −2048. A moderate gain then brings the sum back through the range and out at the top.
   * - ``limit_edges``
     - ``rounds``
     - 9 of 20
     - Sums of 2047, 2048, −2048, −2049, 2046, −2047, 4095, 4096, −4096, −4097, 8192, −8193 and 0, then the
       integrator alone at 32767, which gives 2047 with the flag clear, and an error of 1 on top of it, which
       gives 2048.
   * - ``limit_stop``
     - ``caps``
     - 7 of 12
     - Set and clear flags on codewords that stop after one iteration, after two or three (twenty pulses sent
       dark), and that run to the caps with a lost pulse, at caps of 3 and 18, 1 and 1, and 2 and 5.
   * - ``limit_reset``
     - ``reset_slot``
     - 1 of 5
     - Four clamped codewords, met by resets 6 and 16 edges after the first word, 2 edges before it, and 17
       edges after it (one edge after the status word). The codeword after each reset stays inside the range,
       the last one at the default gains.
   * - ``limit_back_to_back``
     - ``full_rate_packets``
     - 8 of 11
     - Codewords at the full input rate with packets in the seven-edge gaps that change the gains. The flag
       turns on and off, and stays set across a change from one end to the other.

The released case ``extremes`` changes too. Its three corrections held at 2047 and three held at −2048 come from
sums past the clamp, so six of its 17 status words now carry the flag. The stimulus of every released case, and the
expected words of the other eleven, are unchanged.

Bench checks
------------

The bench compares every output word with the case's expected words, as before. A status word that differs in
bit 13 alone is reported as a ``phase_limit`` mismatch, with the value of ``phase_corr``. Two checks hold whatever
the expected words say: bits 15:14 of every status word are 0, and a status word with the flag set is sent while
``phase_corr`` is 2047 or −2048, because only the clamp gives the flag. Each case ends with a line such as
``test=limit_edges: phase_limit set in 9 of 20 status words``.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``eco-model``
     - The patched model's unit tests
   * - ``eco-cases``
     - Writes ``eco/tests/cases`` from the patched model
   * - ``eco-cases-check``
     - Fails when ``eco/tests/cases`` differs from what the patched model gives
   * - ``eco-bench``
     - The sign-off's twelve runs on the patched RTL, every one to pass
   * - ``eco-bench-base``
     - Every case alone on the released RTL, which must fail exactly the five new cases and ``extremes``, each
       on ``phase_limit``, and pass the other eleven
   * - ``eco-bench-netlist``
     - The same on the base's final netlist (``ECO_BASE_NETLIST``, by default the grade's own final netlist),
       at the grade's clock period

The simulator runs these from a start of zeros. The RTL's assertions can fire at the first edges, before the bench
asserts ``rst_n``, and those are left out. Any later one fails the run.

Results
-------

The base is the released RTL and the final netlists of release 1.3, until release 1.4 lands. Every case alone on
each base gives the table below (``make eco-bench-base``, and ``make eco-bench-netlist`` with ``ECO_BASE_NETLIST``
set to the 1.3 netlist of each grade, at 8.333 ns and 7.142 ns). The eleven other released cases pass on all
three, and each failing case fails first on a status word with ``phase_limit 0, expected 1``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Case
     - Released RTL
     - 1.3 netlist, 120 MHz
     - 1.3 netlist, 140 MHz
   * - ``limit_ends``
     - fails, 10 words
     - fails, 10 words
     - fails, 10 words
   * - ``limit_edges``
     - fails, 9 words
     - fails, 9 words
     - fails, 9 words
   * - ``limit_stop``
     - fails, 7 words
     - fails, 7 words
     - fails, 7 words
   * - ``limit_reset``
     - fails, 1 word
     - fails, 1 word
     - fails, 1 word
   * - ``limit_back_to_back``
     - fails, 8 words
     - fails, 8 words
     - fails, 8 words
   * - ``extremes``
     - fails, 6 words
     - fails, 6 words
     - fails, 6 words

On the patched RTL the twelve runs pass, both in ``make eco-bench`` and in the sign-off command's bench check on
a configuration that names ``build/eco_source/design.json``. That run's figures are a latency of 12,160 cycles in
every run and 12,288 cycles between codewords in the sustained run. Its coverage check passed, and its mutants
check passed with the same three survivors over all modules and five in control logic as release 1.3. Three more
draws (``--seed`` 2, 3 and 4) passed too, with at most four survivors over all modules and two in control logic.
None of the 200 mutants of the four draws lies in the logic of the flag, so no survivor there asked for a test.

The bench's two checks of its own were seen to fail on copies of the released RTL with the status word's bit 13,
and then bit 14, tied to 1: the workload run reports ``phase_limit set with phase_corr 28, not at a bound`` and
``status bits 15:14 are 01``. The check of ``make eco-bench-base`` was seen to fail with the patched RTL in place
of the released one, on the six cases that then pass.
