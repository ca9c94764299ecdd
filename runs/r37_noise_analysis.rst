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

``make noise_tables`` ran at 4 ngspice sessions in 47 minutes (73,840 simulations, with one session paused for about ten
minutes in all while the analysis ran beside it). No transient needed the retry with Gear integration. An
earlier trial of the 20 ns width, before the retry existed, had stopped on ``Timestep too small`` at a flop's
internal node, so the retry guards a failure seen once but not met in this run. ``flow/noise/holding.tsv`` came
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
at every pin and corner, so the curves are flat at 20 ns. The 68 rows that changed at the old widths moved by
1 mV, the rounding of a bisection that now starts from the 20 ns value. ``make noise_tables_check`` passed in
3 min 17 s at one session:

.. code-block:: text

   noise tables: 7200 immunity and 5312 holding rows cover 78 cells; sg13g2_inv_1, sg13g2_nand2_1, sg13g2_dfrbpq_1, sg13g2_tiehi, sg13g2_buf_16 simulated again agree
   between grid widths (0.03162, 0.07071, 0.1414, 0.3162, 0.7071, 1.414, 3.162, 10 ns) the sample's curves lie at or above the analysis's reading, closest fast sg13g2_buf_16 A fall at 3.162 ns: read 0.650 V, simulated 0.650 V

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
     - 9 / 27
     - 17 / 40
     - 20 / 47
   * - Functional: over a curve with every aggressor at once
     - 25 / 59
     - 33 / 71
     - 52 / 120
     - 70 / 146
   * - Reaching asynchronous pins through repeaters, now judged at any time
     -
     - 296 / 292
     -
     - 238 / 237
   * - Highest of these against its curve
     -
     - 0.28 / 0.32
     -
     - 0.38 / 0.43
   * - Shift: victims judged
     -
     - 13,988 / 13,664
     -
     - 14,140 / 13,765
   * - Shift: failing into scan pins
     -
     - 0 / 8
     -
     - 2 / 9
   * - Failing into clock or asynchronous pins, either mode
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The functional victims grew by the reading of R47 alone. Every new one is within 4% of its curve, with a
glitch 0.05 to 0.19 ns wide, where the curves fall fastest and the lower grid value lies furthest below the
line (``u_posterior_mem.rdata[201]`` at 120 MHz, fast: 0.667 V read against 0.698 V before, 1.006 times over).
The reset distribution between its buffers now counts as asynchronous. Its worst victim reaches 0.28 and 0.32 of
its curve at 120 MHz (``net6920`` into ``rebuffer6941``) and 0.38 and 0.43 in the grade (``net6926`` into
``rebuffer12572``), so none fails. The clock tree's buffers were judged at any time before, and still are.

Every shift victim is a bus run that also fails in the functional mode, into the ``SCD`` pin of the next
register of its chain, with a span that starts before that register's hold requirement. In the 120 MHz macro
they are six posterior read data bits, one edge BIST read data bit and ``u_lane[23].u_node.posterior_out[4]``;
in the grade, four posterior read data bits, ``net9984`` (output data, behind an ``sg13g2_buf_8``), a history
mark, a BIST write data bit and two lane outputs. Fixing the functional victims at their cause fixes these.

.. code-block:: text

   crosstalk: FAIL, kinds not open: glitch-shift
     glitch of >0.803 V, 0.104 ns on net2999 into rebuffer3007/A (combinational, curve 0.643 V) at the fast corner in the functional mode, hold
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
  falling glitch, where a line in log width reads 1.056 V and the lower grid value 0.918 V. The table check,
  run on a table of that cell alone with the straight-line reading put back in place of the analysis's, failed
  on 17 midpoints, the first ``slow sg13g2_buf_16 A fall at 0.3162 ns reads 0.644 V, simulated 0.636 V``. With
  the analysis's reading it passed on the same table.
* R48. With every curve scaled by 0.15 (``--curve-scale 0.15``), ``net6917`` on the 120 MHz layout went 1.233
  times over its curve and passed as ``outside the capture window`` under r34's analysis. Under this one it
  fails as ``clock or asynchronous pin``, 1.328 times over at the fast corner and 1.167 at the slow one, into
  ``rebuffer7028/A (combinational to async)``.
* Solver retry. A scratch run of the generator's functions on ``sg13g2_dfrbpq_1`` ``RESET_B`` (slow, falling)
  had every 40th transient stop with ngspice's ``Timestep too small`` message. The two stopped runs went again
  with Gear integration and the curve came out equal to the table's at every width. With the retry stopped as
  well, the run failed on the first, naming the cell, pin, state, width and peak.
* Shift mode. The release 1.3 layouts fail on it themselves, as above. A weakened scan input driver did not make
  a victim: with the holding resistance of ``sg13g2_buf_1``, which drives 611 nets that lead only to ``SCD``
  pins, raised 100 times, none of them failed, because those nets are short (0.4 to 5.3 fF of wire, at most six
  neighbours) and reached at most 0.89 of a curve even so.

Not run or not checked
----------------------

No layout was rebuilt, and the full sign-off was not run. The analysis does not yet read a layout with the
fixes made in parallel for the remaining victims. The characterization's ``--check`` is still not part of CI.
