r51: the phase_limit cases on release 1.4 and on the sources, coverage and mutants with the new logic
=====================================================================================================

Status bit 13 (``phase_limit``) is part of the RTL since commit ``193b6d9``, so the cases that test it now run
against the sources, and release 1.4 is the design they must find wanting. Each case runs in a simulation of its
own (``tools/bench_cases.sh``), with the bench and cases of this commit, on four designs: release 1.4's RTL
taken from git at ``afd7b67`` (``make bench-release``), release 1.4's final netlists of both grades from the
rebuild of run r50 (``make bench-netlist NETLIST_FILE=...``), the RTL of this commit (``make bench-cases``) and
the final netlists that this commit's flow builds for both grades (``make bench-final``). The five new cases and
the changed ``extremes`` must fail on release 1.4, with no mismatch other than the missing bit, and the other
eleven must pass there. On the sources all 17 must pass.

Cases
-----

.. code-block:: text

   FAIL limit_stop: BENCH FAIL test=limit_stop: 7 mismatches, 0 assertion errors after reset; first MISMATCH edge 24528: word 16 (status) has phase_limit 0, expected 1, phase_corr 2047
   FAIL limit_reset: BENCH FAIL test=limit_reset: 1 mismatches, 0 assertion errors after reset; first MISMATCH edge 134918: word 89 (status) has phase_limit 0, expected 1, phase_corr -2048
   bench: on the RTL of afd7b67 exactly the phase_limit cases fail, each on phase_limit: limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes
   bench: on the netlist /var/cache/ambleside/r16b/final/ambleside_fec.v exactly the phase_limit cases fail, each on phase_limit: limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes
   bench: on the netlist /var/cache/ambleside/r16b/grade_140/final/ambleside_fec.v exactly the phase_limit cases fail, each on phase_limit: limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes
   bench: every case passes alone on this checkout's RTL: workload caps limit_stop background reset_slot limit_reset reset_packet malformed_codeword malformed_packet bist extremes limit_ends rounds limit_edges full_rate_packets limit_back_to_back timing_loop

.. list-table:: Every case alone (17 simulations each)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Design
     - phase_limit cases
     - Other cases
     - Time
   * - Release 1.4 RTL (``afd7b67``)
     - 6 fail, on the bit alone (6 to 10 mismatches, 1 in ``limit_reset``)
     - 11 pass
     - 41 s
   * - Release 1.4 final netlist, 120 MHz
     - 6 fail, on the bit alone
     - 11 pass
     - about 3 min 30 s
   * - Release 1.4 final netlist, 140 MHz
     - 6 fail, on the bit alone
     - 11 pass
     - 2 min 54 s
   * - RTL of ``193b6d9``
     - 6 pass
     - 11 pass
     - 48 s
   * - Final netlist, 120 MHz, this commit's flow
     - 6 pass
     - 11 pass
     - 3 min 11 s
   * - Final netlist, 140 MHz, this commit's flow
     - 6 pass
     - 11 pass
     - 2 min 44 s

The final netlists of the sources were built for this run at commit ``193b6d9``'s flow with ``make THREADS=4
final`` and ``make GRADE=140 THREADS=4 final`` (6 min 23 s and 7 min 9 s). The flow's own timing at the final
stage reads +0.362 ns at the slow corner (a recovery check from ``rst_n``) and +0.117 ns hold at the fast corner
at 120 MHz, and +0.287 and +0.110 ns in the grade. No sign-off ran on these layouts.

The check was seen to fail. Given ``193b6d9`` as the release commit, ``make bench-release`` reports all six cases
as unexpected passes and exits 1. CI runs ``make ci-release``, which checks the committed cases against the model
(``tests/gen_cases.py --check``) and then runs ``make bench-release``, in 50 s. It needs no layout. The netlist
runs stay outside CI.

With the synthesis script of this commit the new RTL gives 37,715 cells and 5,998 registers, and release 1.4's RTL
38,162 cells and 5,997 registers. The one added register is ``phase_limit``. The cell count falls because the
synthesis of the surrounding logic moves, not because of the change.

Coverage and mutants
--------------------

``signoff run signoff/ambleside_fec.toml --only coverage,mutants -j 4`` on ``193b6d9``, then ``--only mutants
--seed 1``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 432 s
           note: survivor 95 (control): rtl/timing_tracker.v:155: u_timing.filter_output stuck at 1 as the condition of 'if (filter_output) begin', in the logic of u_timing.phase_limit

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Default draw
     - ``--seed 1``
   * - Lines, branches
     - 98.9%, 98.2% (targets 90%)
     - not run
   * - Mutants over all modules
     - 27 of 30 (target 26)
     - 27 of 30
   * - Mutants in control logic
     - 15 of 20 (target 14)
     - 15 of 20
   * - Mutants in the new logic
     - none drawn
     - 1 in control, survived

Coverage lists no line or branch of ``timing_tracker`` or ``output_unit`` as missed, so every new line and both
arms of the clamp are reached. The default draw takes nothing from ``phase_limit`` or status bit 13. Its counts
are release 1.4's (run r40), and two of its eight survivors, ``decision_word[11]`` inverted and ``slots_valid``
without its reset, are those settled by differential runs in r23. The other six (a clock gate's clock pin
inverted, ``u_bist.rst_n`` stuck at 1, ``post_ren`` stuck at 1, a scheduler and an estimator condition, and
``pins_loaded`` stuck at 1) were not compared with release 1.4's draw or analysed in this run.

The draw with ``--seed 1`` takes one mutant from the new logic, ``filter_output`` stuck at 1 where it loads
``phase_limit``, and it survives. With it the flag follows the clamp's sum at every edge instead of at the
filter's output step. The sum changes only in the filter's scale and integrate steps, so the flag is wrong for the
one cycle before the output step and right from then on. The timing pass starts by timer 11,840 and takes 210
cycles, so that cycle comes at least about 100 cycles before the first output word, and the status word reads the
flag 16 cycles after it. No port can show the mutant, and the proof from a start of zeros would need the whole
frame schedule. We answered it with a differential run (``make survivors``, new group ``limit``), which
simulates the RTL beside a copy with the flag loaded at every edge and compares every output port in every cycle
over all 17 cases. The copy changes no port. The control copy, with the flag set by the upper clamp alone, changes
``m_axis_tdata`` in ``extremes`` and in all five limit cases, so the comparison does see the flag.

.. code-block:: text

   phase_limit_high_only    limit_ends           DIFFERS       -         0/0/0       m_axis_tdata in 85904 cycles from edge 49104
   phase_limit_high_only    limit_reset          DIFFERS       0/0,0/0,0/0,0/0 0/0/0       m_axis_tdata in 1 cycles from edge 134918
   survivors: 34 runs, every survivor copy equal at the ports, every control seen to differ

The other seven survivors of the ``--seed 1`` draw lie in release 1.4's logic. Five of them, written by hand
into copies of the RTL as the mutants check describes them, change no port in any of the 17 cases (``make
survivors``, new group ``seed``), and the sixth copy there is a control:

.. list-table:: Survivors of ``--seed 1`` in release 1.4's logic
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Copy
     - Ports changed
   * - 21, ``layer_read`` stuck at 1 in ``post_ren``
     - ``post_read_always``, the posterior read register loaded in every cycle
     - none
   * - 103, ``phase >= 1`` with its constant changed in ``edge_read``, and 97 of the default draw, the same
       term stuck at 1
     - ``edge_read_from_phase_0``, edge reads from phase 0
     - none
   * - 100, the layer-edge reset of ``S_NEXT`` never taken
     - ``layer_edge_kept_at_next``
     - none
   * - 9, ``busy_lanes`` stuck at 1 at lane gate 1
     - ``lane_gate_1_open``
     - none
   * - 102, ``lane_push`` stuck at 1 for lane 4's parity
     - ``lane_parity_every_cycle``, in all 32 lanes
     - none
   * - 109, ``table_write`` stuck at 1 in the LLR table
     - ``llr_table_always_loaded``, every entry loaded whenever the index points at it (control)
     - every case
   * - 12, ``test_stage2`` of the reset synchronizer without its reset
     - a plain flop, run once and not kept
     - ``bist_dout`` in one cycle

The copy of mutant 102 changes all 32 lanes where the mutant changes lane 4 alone. The copy of mutant 109 is not
the mutant as inserted. It changes every case, so the mutant must act on one entry of the table, which the report
does not name, and it stays unsettled. It serves as the group's control. The copy of mutant 12 changes
``bist_dout`` in one cycle, at the edge where the bench first asserts ``rst_n``, because the BIST port's reset
then waits for a clock edge. The interface leaves ``bist_dout`` without meaning until the first read after reset,
so no test may demand a value there, and the mutant stays a survivor. The bars pass on both draws.

The whole ``make survivors`` ran with the ``limit`` group among r23's, in 7 min 15 s, before the ``seed`` group
was added, which then ran alone (``run_differential.py --group seed``):

.. code-block:: text

   survivors: 12 cases and 384 random codewords compared
   survivors: 148 runs, every survivor copy equal at the ports, every control seen to differ
   survivors: 102 runs, every survivor copy equal at the ports, every control seen to differ

Not checked
-----------

The netlist runs use the kit's cell models without delays. Coverage was not measured on the ``--seed 1`` draw,
which changes only the mutants. Mutants 109 and 12 of that draw stay unsettled, as above. The model
probe of ``make survivors`` still compares the twelve released cases only, not the five new ones.
