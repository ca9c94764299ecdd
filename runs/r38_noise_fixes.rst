r38: the last noise victims and the grade's scan-shift reset recovery
=====================================================================

Release 1.3 left 8 / 21 data victims (slow / fast) in the 120 MHz macro and 17 / 40 in the 140 MHz grade, and the
grade's scan-shift reset recovery 0.037 ns short of the crosstalk bound on 49 endpoints. This record covers the
fixes at their causes in the global routing and routing stages and the tie placement. Every layout was rebuilt
at 4 threads from the flow of release 1.3. That flow rebuilt at 4 threads gives release 1.3's 120 MHz figures
exactly (8 / 21 victims, the same bounds), so the 1.3 columns below stand for both thread counts. The
attempts from 8 on were judged with the analysis of design review R47 and R48 and the shift mode, merged from
the main line during the run; the earlier ones with release 1.3's analysis.

Causes and fixes
----------------

The routing stage sized repeaters against noise before its hold repair, and nothing looked at the hold buffers
after it (R45). The sizing, the SRAM input buffers and a new rule, that no cell of size 1 drives an SRAM input,
now run after every hold repair, the last time on freshly extracted wires, with the changed nets routed again.
The routing stage's repairs may not use ``sg13g2_buf_1`` at all, and a hold repair's delay cell on a long run gets
a strong buffer after it, since both hold their nets about as weakly. Attempt 9 showed why: the history read
data of the grade missed the bound by 0.029 ns through two ``sg13g2_buf_1`` cells that the hold repair had sized
down, and its delay cells then drove 60 to 100 fF runs to the output buffers.

The two size-4 buffers of R46 (``u_shift.fine[27]``, ``net11385``) sat on runs of 100 and 120 fF. The split of
long runs below leaves ``u_shift.fine[27]`` at 85 fF behind the same buffer, under its curve, and the last noise
pass reads the holding table at 0.65 V, where the analysis found such victims.

The bus victims were repeated runs of 520 to 1,000 um beside the same 15 to 66 neighbours. Every data run whose
pins span more than 400 um now gets ``sg13g2_buf_8`` repeaters from the wire length repair at global routing,
with every other net held (about 2,000 repeaters on 1,500 runs in each grade). Global routing stays without
overflow, and the spacing rule for loads over 0.2 pF now finds only a handful of runs.

The grade's reset recovery is bounded at 4.0 ns from the clock's mean arrival, which itself takes 0.2 ns of the
doubled coupling (1.929 ns nominal, 2.129 ns under the bound, release 1.3). The distribution's own part, ten
``sg13g2_buf_16`` stages, took 0.100 ns more, most of it on the trunk nets ``rebuffer6926`` and
``rebuffer12631`` (0.161 to 0.222 pF and 0.167 to 0.200 pF). The trunk, every net that drives another buffer of
the distribution, is now spaced at any span (136 to 205 nets), and the distribution's nets are kept from the
later repairs. Before that, the routing stage's hold repair put an ``sg13g2_buf_1`` on the trunk's root for the
removal check from ``scan_mode`` and a setup repair another ahead of the multiplexer, which together cost
0.30 ns. An attempt to rebuild the distribution as one tree by the design repair gave a chain of eleven stages
and was dropped.

Tied SRAM inputs
----------------

The 1,032 tied mask inputs of the SRAMs each have a tie cell of their own, which legalization had put up to
52.6 um from the pin (``net10285``, 50.0 um, was the victim of R46). The placement stage can bring every one
within 14 um, the nearest a tie's output gets past the halo's cut rows (9.6 to 12.4 um), and ``make ties``
counts them: on the release 1.3 layout of the grade it fails with 633 beyond 14 um. With the ties beside the
pins before the clock tree, though, the tree builder gave every register's clock about 0.3 ns more insertion
(latency 1.04 to 1.94 ns against 0.73 to 1.65 ns on the same placement without them), which took the reset
recovery of both grades below the bound (attempt 10: -0.075 ns at 120 MHz, -0.066 ns in the grade). Brought in
after the tree, 27 ties found no site within reach. The setting ``sram_tie_reach`` is therefore 0 in this run,
which leaves the ties where legalization puts them, and the check says that it did not judge them.

Stale congestion markers
------------------------

The router writes the markers of an earlier global route into the report of a later route that stored none
(GRT-1279). The spacing release read that report, released the same nets over all three rounds and failed the
stage with a route that had no overflow. The markers are now cleared before each route again. Release 1.3's note
that spacing the reset distribution's long nets overflowed one edge after three releases may have been this.

Attempts
--------

.. list-table:: Attempts (victims in the functional mode, slow / fast; bounds in ns)
   :header-rows: 1

   * - Attempt
     - Change
     - 120 MHz
     - 140 MHz
   * - 1.3
     - release 1.3's flow
     - 8 / 21; shift +0.200
     - 17 / 40; shift -0.037 (49)
   * - 2
     - noise pass after every hold repair, SRAM ties, trunk spacing, repeater-to-repeater runs split at 400 um
     - 6 / 10; shift -0.002, hold -0.002
     - not run
   * - 3
     - split runs exclude the reset distribution, strong repeaters, hold guard, last pass at 0.65 V
     - 3 / 14; hold -0.004
     - tie 38 um from its register
   * - 4
     - every data run split, tie placement twice
     - 4 / 4; shift +0.087
     - 4 / 3; setup -0.029 (1), shift -0.088 (1)
   * - 5
     - crosstalk repair after the repair on extracted wires
     - 4 / 3; shift +0.090
     - 14 / 10; setup -0.046 (4), shift -0.099
   * - 6, 7
     - last pass at 0.085 ns and gates buffered
     - 12,641 and 5,041 cells changed, stopped
     - stopped
   * - 8
     - order of 4 again, no ``sg13g2_buf_1`` in the repair on extracted wires
     - 4 / 4, shift 0 / 1
     - 6 / 4; setup -0.029, shift -0.088
   * - 9
     - no ``sg13g2_buf_1`` in any routing-stage repair, reset nets kept
     - tie 32 um from its register
     - 15 / 6; setup +0.150, shift -0.002 (4), hold -0.002
   * - 10
     - delay cells buffered, 0.07 ns hold kept, ties never over their register
     - 2 / 1, shift 1 / 0; shift -0.075 (168)
     - 8 / 7, shift 1 / 3; shift -0.066 (21)
