r58: the BIST switch's two paths timed, and release 2.1's layouts
=================================================================

The interface's BIST sequence gives two paths one cycle each: ``A_BIST_EN``, which the mode delay line changes
after E3 and which must reach every macro before E4, and the clear of the SRAMs' functional enables, which the
functional reset starts after E2 and which must reach ``A_MEN`` before E3. The kit's SRAM views have no timing
check on ``A_BIST_EN`` (every other live input has setup and hold; ``A_DLY`` is tied), and the timer does not
search through clear arcs, so neither path was timed by the flow or by the sign-off. This record gives the
sessions that chose the constraints, the trial builds, and run r58.

Release 2.0's layouts, timed in sessions of our own
----------------------------------------------------

Both grades were rebuilt at 8 threads from commit ``2f1d5c5`` with release 2.0's DEF hashes, and the sign-off
command's timing group (``signoff run CONFIG --only timing``, own output folders) gave the parasitics and
layouts that sessions of our own then read with the constraints under trial: OpenROAD on the sign-off's parasitics,
and the layout tools on the flow's extraction. None of this is a sign-off
check; the sessions show what the constraints reach.

* ``set_max_delay -to`` the eight ``A_BIST_EN`` pins: the sign-off's timer drops it (``[WARNING STA-1551] ...
  'u_edge_mem.u_edge0.g_256.u_macro/A_BIST_EN' is not a valid endpoint``), since the pin has no check. A data
  check against each macro's own clock pin (``set_data_check -rise_from A_CLK -to A_BIST_EN``) makes the pin an
  endpoint in every session. Its setup side counts from the launch's own edge and its hold side from the edge
  after, so both margins are moved by one period.
* The search through clear arcs: OpenROAD 26Q2 names the setting ``sta_preset_clear_arcs_enabled``; the older
  name ``sta_preset_clr_arcs_enabled`` sets nothing there, without a word. Turned on for every register, setup
  fell to -8.4 ns in the layout tools on the flow's constraints: ``rst_n``'s 4.0 ns bound ran on through the synchronizers' clears
  into the logic, and ``scan_mode``, free in the flow, reached the reset tree through the test bypass. So the
  search is turned on for the four registers that drive ``A_MEN`` alone (``u_scheduler.post_men``,
  ``edge_men``, ``hist_ren``, ``u_ingest.write_request``, found as ``A_MEN``'s fan-in), and the flow cuts
  ``scan_mode`` and ``rst_n`` beyond their clear pins.
* With both, on release 2.0's 120 MHz layout at the slow corner: ``A_BIST_EN`` setup +4.025 ns at
  ``u_posterior_mem.u_post1``, the clear +3.112 ns at ``u_edge_mem.u_edge0``'s ``A_MEN``. At the fast corner
  the hold side with the slow corner's margin (0.939 ns) failed by 0.286 ns at ``u_edge_mem.u_edge2``; with the
  fast corner's own (0.493 ns) it is met. The margins are therefore taken per corner.

The flow's synthesis with the constraints gave another netlist (37,183 cells against 36,666, worst slack -3.36
ns, from ``scan_mode`` through clear arcs into ``u_estimator``): it names registers its own way and could not keep
the other clear arcs out. With both bounds applied from the clock tree on, where the SRAM branch's lead exists,
synthesis and every stage to ``6_placed`` gave the same files as release 2.0. The tree stage's repair then found
9 more endpoints under its margin at its start (1,486 against 1,477), and every file from ``7_clock_tree`` on
differs.

``make path_report`` fails where either path has no timed path. On the trial 140 MHz layout it stopped with
``BIST switch, to A_BIST_EN: no path at the slow corner`` on release 2.0's constraints, and with ``enable clear,
through the clear pins to A_MEN: no path at the slow corner`` with the ``A_BIST_EN`` check alone.

Run r58 and the builds
----------------------

Run r58 is ``make signoff`` in a clean clone of ``fd84a71``, stopped once both grades were built, because the
sign-off record had to be renewed first. Its final DEFs equal the trial builds':

.. code-block:: text

   120 MHz  a4a4ed8c3eb9a19f6f454e7e812d1400cdf1125c3974805ffbcfda27fce897f3
   140 MHz  24d94913a1dd73581c9378dc364cca49ad26d86ec457431755dc8d2dc801d9c8

On r58's builds, ``signoff run CONFIG --record --only power,slack,constrained,exceptions,size`` renewed
``runs/signoff.csv``: exceptions 6 to 7 (the clear arcs kept out of the search), timed endpoints 30,092 to
30,100 (the eight ``A_BIST_EN`` checks), setup +0.520 / +0.235 ns, hold +0.109 / +0.105 ns, power 30.54 / 35.92
mW. The grade's setup figure is the scan-shift recovery from ``rst_n`` (4.0 ns bound), at +0.235 ns against
release 2.0's +0.345 ns.

The project checks ran on r58's builds (``make signoff-scripts``, and ``make em`` on an output folder of the
sign-off's power and placement groups). Every check passed on both grades but two:

* ``make clock_report`` on the grade: register skew 0.137 / 0.056 ns against release 1.2's 0.122 / 0.050 ns,
  +12.3% at slow (release 2.0: +34%) and +11.4% at fast (release 2.0: +9.0%, within the target). Both are now
  named open for the grade.
* ``make em``: 23 + 1 and 20 + 1 clock nets over the RMS stand-in, up to 192% and 197%, all of the open kinds.

The kit's density deck (``run_drc.py --density_only``, one thread each, about 8 minutes) on both of r58's GDS:
``Violated rules are : {'AFil.g', 'TM2.c'}`` for each, Activ at 34.66% and 34.64% against 35%, every metal
between 37.4% and 47.4%, TopMetal2 empty, as on release 2.0.

CI (``.ci/run`` in a clean clone of ``a48fdd1``, empty HOME) passed 22 of 22 in 1,033 s, while run r59 built
its layouts beside it; both base DEF checks matched the hashes above.
