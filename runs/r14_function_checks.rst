r14: function checks after the lane-specific cases
==================================================

After the sign-off of r13, two codewords were added to the ``extremes`` run, each built to put the decisive check
into one lane by rotating every block column of a codeword, which the quasi-cyclic code allows. One loses a pulse
under lane 25's parity check, so that the decoder runs to the cap with that check alone failing. The other has 15
channel errors, and in its second iteration every check holds while one posterior in lane 18 changes sign. Only
the testbench's cases changed, so the design and the layout of r13 stand. The function checks were run again on
the RTL and on r13's netlists (``signoff run --only lock,design,bench,coverage,mutants,gatesim`` at commit
``b28348b``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  gatesim      24 of 24 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 323 s

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - r13, all / control
     - r14, all / control
   * - default (the sign-off's)
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - ``--seed 1``
     - 24 of 30 / 15 of 20 (bar missed)
     - 26 of 30 / 15 of 20
   * - ``--seed 2``
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - ``--seed 3``
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

Coverage stays at 98.8% of lines and 97.8% of branches.

The default draw's survivor ``decision_word[11]`` inverts the register's output, and the register's hold path
feeds that output back, so the bit toggles on every cycle without a load. Each pass reads that byte exactly two
edges after the load, when the bit is right again, and the read schedule does not depend on the data, so no
stimulus reaches it. The same inversion written into the RTL by hand acts on every read and is caught by every
run, as r13 notes. Left at ``--seed 1``: lane 6's ``sum[0]`` stuck at 1, which acts only on a sum of exactly
-128 and was not searched for; a lane clock gate's ``busy_lanes`` stuck at 1, the test synchronizer's stage
without reset and a read enable stuck during writes, which change nothing at the ports, as worked out from the RTL
and not proved.
