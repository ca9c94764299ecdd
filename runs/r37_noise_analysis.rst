r37: the noise analysis's open rows on the release 1.3 layouts
==============================================================

The noise analysis of release 1.3 left four things of its own open: the curves read between grid widths
(design review R47), repeaters in front of asynchronous pins judged as data (R48), a width grid that stopped
before the delay gates' and ``RESET_B`` curves were flat, and no judgement of the scan shift mode. The
implementation notes give the method as it now stands. This record gives the tables' regeneration, the
release 1.3 layouts read by the new analysis, and how each change was seen to fail.

The layouts are the final databases and hand-off SPEFs of release 1.3 (the builds of run r35), copied into a
build folder of their own. ``make crosstalk`` ran on each with its layout stages held (``make -o``) at one
thread, so only the four timing sessions and the analysis ran.

Noise tables
------------

``make noise_tables`` first ran at 4 ngspice sessions in 47 minutes on a grid of nine widths (73,840 simulations,
with one session paused for about ten minutes in all while the analysis ran beside it). Its lower grid reading left
victims a few percent over curves that fall steeply between 0.05 and 0.2 ns, so a second run added 0.03, 0.07, 0.14
and 0.3 ns. That run took 56 minutes at 4 sessions (102,045 simulations), as the target's own command with its
output in a scratch folder, and gave the committed tables. Neither run needed the retry with Gear integration. An
earlier trial of the 20 ns width, before the retry existed, had stopped on ``Timestep too small`` at a flop's
internal node, so the retry guards a failure seen once but not met in these runs. ``flow/noise/holding.tsv`` came
out byte for byte as before, so no layout stage reruns for it.

The 20 ns width lowered 163 of the 800 curves by more than 2 mV from their 5 ns value, and 43 by more than 5 mV.
The largest steps are on the delay gates, the four-input gates and the ``RESET_B`` pins at the slow corner:

.. list-table:: Curves at the widest widths (slow corner, V)
   :header-rows: 1

   * - Pin
     - 2 ns
     - 5 ns
     - 20 ns
     - 50 ns
   * - ``sg13g2_dlygate4sd3_1`` A, falling
     - 0.607
     - 0.564
     - 0.550
     - 0.549
   * - ``sg13g2_sdfrbpq_2`` ``RESET_B``, falling
     - 0.586
     - 0.556
     - 0.545
     - not run
   * - ``sg13g2_dfrbpq_1`` ``RESET_B``, falling
     - 0.566
     - 0.550
     - 0.545
     - 0.544

The 50 ns column is a one-off run of the generator's own functions on two cells at 20 and 50 ns, within 1 mV
at every pin and corner, so the curves are flat at 20 ns. The 204 rows that changed at the old widths moved by
1 mV, the rounding of a bisection that now starts from other values. ``make noise_tables_check`` passed on the
committed tables in 1 min 2 s at 4 sessions (and on the first run's in 3 min 17 s at one):

.. code-block:: text

   noise tables: 10400 immunity and 5312 holding rows cover 78 cells; sg13g2_inv_1, sg13g2_nand2_1, sg13g2_dfrbpq_1, sg13g2_tiehi, sg13g2_buf_16 simulated again agree
   between grid widths (0.02449, 0.03873, 0.05916, 0.08367, 0.1183, 0.1673, 0.2449, 0.3873, 0.7071, 1.414, 3.162, 10 ns) the sample's curves lie at or above the analysis's reading, closest fast sg13g2_buf_16 A fall at 3.162 ns: read 0.650 V, simulated 0.650 V

Release 1.3 read by the new analysis
------------------------------------

.. list-table:: Glitch victims of the release 1.3 layouts, slow / fast (r34's analysis against this one)
   :header-rows: 1

   * - Victims
     - 120 MHz, r34
     - 120 MHz, r37
     - 140 MHz, r34
     - 140 MHz, r37
   * - Functional: failing into data
     - 8 / 21
     - 9 / 25
     - 17 / 40
     - 20 / 46
   * - Functional: over a curve with every aggressor at once
     - 25 / 59
     - 30 / 66
     - 52 / 120
     - 65 / 135
   * - Reaching asynchronous pins through repeaters, now judged at any time
     -
     - 296 / 292
     -
     - 238 / 237
   * - Highest of these against its curve
     -
     - 0.28 / 0.32
     -
     - 0.35 / 0.40
   * - Shift: victims judged
     -
     - 13,988 / 13,664
     -
     - 14,140 / 13,765
   * - Shift: failing into scan pins
     -
     - 0 / 6
     -
     - 2 / 9
   * - Failing into clock or asynchronous pins, either mode
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The functional victims grew by the reading of R47 alone, and every victim of r34 still fails. Every new one is
within 4% of its curve, with a glitch 0.07 to 0.19 ns wide, where the curves fall fastest and the lower grid value
lies furthest below the line (``u_posterior_mem.rdata[223]`` at 120 MHz, fast: 0.667 V read against 0.685 V before,
1.001 times over). On the first run's grid of nine widths the counts were 9 / 27 and 20 / 47, and the shift mode's
0 / 8 and 2 / 9. The reset distribution between its buffers now counts as asynchronous. Its worst victim reaches
0.28 and 0.32 of its curve at 120 MHz (``net6920`` into ``rebuffer6941``) and 0.35 and 0.40 in the grade
(``net6926`` into ``rebuffer12572``), so none fails. The clock tree's buffers were judged at any time before, and
still are.

Every shift victim is a bus run that also fails in the functional mode, into the ``SCD`` pin of the next register
of its chain, with a span that starts before that register's hold requirement. In the 120 MHz macro they are five
posterior read data bits and ``u_lane[23].u_node.posterior_out[4]``; in the grade, four posterior read data bits,
``net9984`` (output data, behind an ``sg13g2_buf_8``), a history mark, a BIST write data bit and two lane outputs.
Fixing the functional victims at their cause fixes these.

.. code-block:: text

   crosstalk: FAIL, kinds not open: glitch-shift
     glitch of >0.803 V, 0.104 ns on net2999 into rebuffer3007/A (combinational, curve 0.645 V) at the fast corner in the functional mode, hold
     glitch of 0.316 V, 0.087 ns on net24593 into u_posterior_mem.u_post2.g_64.u_macro/A_DIN[30] (SRAM, curve 0.216 V) at the slow corner in the functional mode, hold

The timing part is unchanged: the shift mode's recovery paths keep their place, with +0.200 ns at 120 MHz and
-0.037 ns on 49 endpoints in the grade, as in run r34, because ``rst_n`` is held only after the timing.

The first reading of the shift mode left ``rst_n`` free. Its distribution then had no early arrival in shift
(the hold check is false from ``rst_n``), so 777 nets at 120 MHz counted as aggressors at any time and made two
more victims (``aggressor window unknown``). The tester holds ``rst_n`` inactive through every shift, so the
session now holds it too.

Seen to fail
------------

* R47. The generator's own functions simulated ``sg13g2_buf_16`` A at 35 ps: 1.026 V at the fast corner for a
  falling glitch, where a line in log width between 0.02 and 0.05 ns reads 1.056 V, one between 0.03 and 0.05 ns
  still 1.032 V, and the lower grid value 0.918 V. The table check, run on a table of that cell alone with the
  straight-line reading put back in place of the analysis's, failed on 17 midpoints, the first ``slow sg13g2_buf_16
  A fall at 0.3162 ns reads 0.644 V, simulated 0.636 V``. With the analysis's reading it passed on the same table.
* R48. With every curve scaled by 0.15 (``--curve-scale 0.15``), ``net6917`` on the 120 MHz layout went 1.233
  times over its curve and passed as ``outside the capture window`` under r34's analysis. Under this one it
  fails as ``clock or asynchronous pin``, 1.262 times over at the fast corner and 1.077 at the slow one in the
  functional mode (1.242 and 1.059 in shift), into ``rebuffer7028/A (combinational to async)``, on the committed
  tables.
* Solver retry. A scratch run of the generator's functions on ``sg13g2_dfrbpq_1`` ``RESET_B`` (slow, falling) had
  every 40th transient stop with ngspice's ``Timestep too small`` message. The two stopped runs went again with
  Gear integration and the curve came out equal to the first run's table at every width. With the retry stopped as
  well, the run failed on the first, naming the cell, pin, state, width and peak.
* Shift mode. The release 1.3 layouts fail on it themselves, as above. A weakened scan input driver did not make
  a victim: with the holding resistance of ``sg13g2_buf_1``, which drives 611 nets that lead only to ``SCD``
  pins, raised 100 times, none of them failed, because those nets are short (0.4 to 5.3 fF of wire, at most six
  neighbours) and reached at most 0.89 of a curve even so.

Second reading: gates before the reset pins, scan inputs and the grid margin
----------------------------------------------------------------------------

Every functional ``RESET_B`` pin lies behind one of the scan-mode reset multiplexers ``_32797_`` and ``_40503_``
(``sg13g2_mux2_2``). The analysis followed buffers, inverters and delay gates only, so it stopped there, and the
synchronizer outputs before them (``u_reset_sync.stage2``, ``u_reset_sync.test_stage2`` and, at 120 MHz, ``net9120``
behind ``rebuffer9120``) were judged as data inside capture windows. It now follows every combinational cell that
passes a glitch under the mode's constants. In the functional mode ``scan_mode`` holds both selects at 0, so ``A0``
passes. Two smaller changes went in with it. The functional mode leaves out ``SCD`` pins whose ``SCE`` is held at 0,
since they are judged in shift. Between grid widths the curves are read 6 mV below the lower grid value, because
``sg13g2_inv_2``, ``sg13g2_inv_4``, ``sg13g2_nor2b_2`` and ``sg13g2_einvn_4`` dip there by up to 3 mV below both
grid values. Those four cells joined the sample of ``make noise_tables_check``.

The layouts are the current integrated builds of both grades, whose final databases and hand-off SPEFs were
copied into a build folder of their own. ``make crosstalk`` ran on each with its layout stages held, at two
threads. The analysis before the change is the committed one run on the same timing reports.

.. list-table:: Failing glitch victims, slow func / slow shift / fast func / fast shift
   :header-rows: 1

   * - Layout
     - Before
     - After
   * - 120 MHz
     - 3 / 1 / 1 / 0
     - 3 / 1 / 1 / 0
   * - 140 MHz
     - 7 / 2 / 2 / 1
     - 5 / 2 / 3 / 1
   * - 120 MHz, victims judged at any time outside the clock tree (slow func)
     - 231
     - 238
   * - 140 MHz, the same
     - 182
     - 191

At 120 MHz the victims are the same before and after: ``net14562`` and ``net14626`` into repeaters (hold, up to
1.031 times over) and the SRAM clock leaf ``clknet_leaf_1_clk_root11996`` (0.219 V into ``A_BIST_CLK`` against
0.216 V, both modes). In the grade, three functional victims went because their only failing pin was an ``SCD``
held by ``SCE`` at 0: ``net13101`` (slow and fast), ``u_posterior_mem.rdata[28]`` and
``u_lane[28].u_node.posterior_out[2]``. ``net13101`` and ``posterior_out[2]`` still fail in shift, where they
belong. The margin added three victims, each within 1% of its curve: ``net14970`` (slow, setup, 1.002),
``net14573`` and ``net11437`` (fast, hold, 1.008 and 1.004), all ``sg13g2_buf_8`` runs into repeaters. The
synchronizer outputs pass in both grades, with ``u_reset_sync.stage2`` at 0.28 of its curve at 120 MHz.

.. code-block:: text

   func slow u_reset_sync.stage2  rebuffer9120/A  combinational to async  curve 0.833 V  ratio 0.280  under the curve

Each change was seen to fail once. With every curve scaled by 0.25 and ``net10106`` (the ``rst_n`` root, which
has no early arrival) given a window, the committed analysis passed ``u_reset_sync.stage2`` at 1.064 times over as
``outside the capture window``. The new one fails it as ``clock or asynchronous pin``, 1.119 times over with every
aggressor at once (120 MHz, slow, functional). The table check with the margin set to zero failed on
``sg13g2_inv_4`` with ``slow sg13g2_inv_4 A rise at 0.02449 ns reads 0.512 V, simulated 0.509 V``, and passed on
the four cells with it (``closest fast sg13g2_nor2b_2 A rise at 0.02449 ns: read 0.599 V, simulated 0.602 V``,
about 2 minutes at one session). ``make noise_tables_check`` with the nine sample cells passed in 2 min 42 s at
two sessions.

With the ``SCE`` net of ``u_history_mem.hist_rdata[33]$_DFF_P_`` (``net4958``) made a switching net in the
grade's functional sessions (a 0.05 ns slew and no window), ``net13101`` failed there again into that ``SCD``, 1.075 and 1.064 times over (slow
and fast, hold).

Not run or not checked
----------------------

No layout was rebuilt, and the full sign-off was not run. The analysis does not yet read a layout with the
fixes made in parallel for the remaining victims. The characterization's ``--check`` is still not part of CI.
In the second reading, ``make crosstalk`` still fails on both integrated layouts, as it did before the change: at
120 MHz on ``glitch-sensitive`` (the SRAM clock leaf) and ``setup-shift`` (-0.011 ns on 19 endpoints), and at
140 MHz on ``glitch-shift``. The reset distribution's spacing in the global routing stage still stops at the reset
multiplexers, so the synchronizer outputs carry no rule. They pass here on their own. The midpoint check covers
nine cells, not every cell, so a dip in a cell outside the sample is covered only by the 6 mV margin.
