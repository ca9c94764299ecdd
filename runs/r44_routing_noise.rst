r44: noise spacing, fill density and the reset tree in the base flow
====================================================================

Release 1.6 mended its last noise victims and one Metal2 density window by a metal-only step on release 1.4's
layouts (runs e06 and e07). Release 2.0 rebuilds every layer, so the routing stage now spaces the victims itself,
the metal fill stage judges every density window, and every incremental global route has its overflow read
(design review R55). Each grade was built from synthesis at 4 threads and judged with ``make THREADS=4 GRADE=g gds
views crosstalk density``, ``make footprint spares ties check`` and ``signoff run signoff/CONFIG.toml --only
slack,electrical -j 4``. The "before" build is main at ``193b6d9`` (release 1.5's function in the sources), built
the same way for the 120 MHz macro only.

Scan-shift recovery from rst_n
------------------------------

On main the shift-mode bound from ``rst_n`` ended at -0.034 ns on 21 registers (nominal +0.233 ns). The bound is
4.0 ns from the clock's mean arrival, which the input delay takes from a register near the mean, so the slack is
4.0 ns less the recovery time, that arrival and the path through the reset distribution:

.. code-block:: text

   2.080  input external delay (mean clock arrival, couplings doubled)
   2.413  _32341_/X (sg13g2_mux2_2), the scan_mode bypass
   3.827  rebuffer12363/X, the tenth sg13g2_buf_16 behind the mux
   3.795  required (4.000 less 0.205 recovery)         slack -0.034

The placement and tree stages' repairs had grown the distribution into chains of ten strong buffers, 0.13 to
0.19 ns each, for 1,739 reset pins that a tree of eight loads a buffer reaches in four levels. In release 1.6 the
ECO's spaced routes moved the mean arrival by 8 ps, which was all the margin there was, so the depth and not the
coupling sets the bound. The global routing stage now takes every buffer out below each root that a gate drives
(the bypass mux and the second mux, 758 buffers) and regroups the pins by place, split in halves across the
longer side, into a tree of ``reset_tree_fanout`` (8) loads a buffer up to one buffer beside the mux: 252
buffers. The old merging step and its two settings are gone. The sizing, spacing and keeping of the distribution
that follow are unchanged.

.. code-block:: text

   2.073  input external delay
   2.401  _32341_/X (sg13g2_mux2_2)
   3.495  reset_tree13310/X, the fourth buffer
   3.753  required (4.000 less 0.247 recovery)         slack +0.204

Noise victims spaced
--------------------

After the sizing passes the routing stage judges every signal net with 1 fF of coupling or more, whatever drives
it, with the metal fill drawn, as the ECO step did. Each net at 0.95 of its curve or more is put under
``noise_spacing`` (twice the spacing on Metal2 to Metal5) and routed again with every other routed net held as
special, in up to ``noise_spacing_rounds`` (3) rounds. The fill comes off for each round's routing. The old
``noise_victim_spacing`` and ``noise_victim_split`` settings are removed with their code. Where the spaced nets of
a round leave gcell edges over capacity, the nets across them are routed again, and victims still crossing give up
the rule and are not chosen again.

.. code-block:: text

   noise spacing: round 1, 75 nets routed again under noise_spacing
   noise spacing round 1: 2 gcell edges over capacity, 5 nets across them routed again
   noise spacing round 1: 2 gcell edges over capacity, 5 nets across them routed again
   noise spacing round 1: 1 gcell edges over capacity, 3 nets across them routed again
   noise spacing round 1: no gcell edge over capacity
   noise spacing: round 2, 2 nets routed again under noise_spacing
   noise spacing: 77 nets spaced, 0 at 0.95 of their curve or more

Of the 77 nets at 120 MHz, 23 are driven by size-16 buffers and inverters and 15 are tie nets into SRAM pins.
The grade's first round of 95 left edges over capacity in the crowded middle of the die, where several spaced
size-16 runs of the BIST write data cross one edge. In the first build of the grade every victim across such an
edge gave up the rule (14 nets), and two of them stayed victims in ``make crosstalk``: ``net11484`` (0.721 V into
``rebuffer2740/A`` against 0.632 V at the fast corner) and ``net11583`` (0.539 V against 0.510 V at the slow
corner). Now only the victim with the lowest ratio on each such edge gives up the rule, and the edge is routed
again, until none is over capacity: six nets gave it up, and both of those victims passed. Two others still fail
in the grade, and they were spaced. ``net11642`` (``sg13g2_buf_16``, 126 fF) puts 0.730 V into
``rebuffer2863/A`` against 0.632 V at the fast corner, and the tie net ``data_4265`` puts 0.239 V into
``A_BM[62]`` of ``u_post0`` against the SRAM's 0.216 V at the slow corner. Twice the spacing in the crowded
middle of the die is not enough for them, so the grade's noise stays open (``CROSSTALK_OPEN`` keeps
``glitch-data`` for it), after three builds of the grade with the spacing rounds. A trial on its own branch
(``route_wide``, commit ``0f3adc8``) gives a spaced net still at the share three times the spacing in the next
round. In the grade it took ``net11642``, ``data_4265`` and five others to three times the spacing in round 2,
and ``make crosstalk`` then passed with no victim and the same bounds (+0.226, +0.205, +0.036 ns; final DEF
``23b1e3f212f03ab05a65a46d07e4ffe0262106ec962c010f9d9787290808e40b`` at 4 threads, density lowest Metal3
26.03%, sign-off slack group +0.215 and +0.115 ns, electrical pass). The 120 MHz macro was not rebuilt with the trial, so it is not on this branch.

Fill density
------------

``flow/metal_windows.py`` (moved from the ECO's folder) now measures each layer once in the pieces that the
window edges cut and sums a window's pieces, which gave the same figures to the third decimal as the old script
on main's 120 MHz layout (75 windows), in 2.5 instead of about 10 minutes, with a layer per process. The metal
fill stage merges a GDS of its database and fails on any window under 25%, and ``make density`` judges the final
GDS. On main the middle window (800, 400) to (1600, 1200) held 24.872% of Metal2, and the stage, run on main's
120 MHz database with the old keep-out, stopped on it:

.. code-block:: text

   metal_windows: FAIL, Metal2 24.872% in (800, 400) to (1600, 1200), under 25.0%
   Error: metal fill: a density window is under 25%, see .../windows_metal_fill.tsv

With Metal2 at 0.45 um the grade's first build stopped the same way on Metal3 (24.661% in the same window). The
fill on Metal2 and Metal3 now keeps 0.45 um from other shapes and from itself (``metal_fill_dense``), the spacing
that the ECO's mending used on Metal2 and that the kit's deck passed there in run e07.

Incremental global routes (R55)
-------------------------------

Every incremental session (the global routing stage's repair, the crosstalk repair, the noise passes, each spacing
round, the clock balance and antenna rounds and the eco round) is closed by ``end_incremental_route`` with its own
congestion report. The router's incremental update makes only three passes over its overflow, so the signal nets
across an edge left over capacity are routed again in up to three more sessions. Any edge still over capacity
stops the stage with the session's name. On a scratch copy of the 120 MHz build, ``tests/route/starved_session.tcl``
held back nine tenths of Metal2 to Metal5 and marked 3,000 nets:

.. code-block:: text

   Error: starved_session.tcl, 21 starved session: global routing left 20000 gcell edges over capacity, see .../congestion_starved.rpt

The first build with the check stopped the same way on its own layout, ``noise spacing round 1: global routing
left 2 gcell edges over capacity``, and the 140 MHz grade's first build on ``noise after hold repair`` with one
edge one track over. Both now close through the rerouting above.

Results
-------

The 120 MHz "before" column is main at ``193b6d9``. Main's 140 MHz grade was not built, so its column gives
release 1.4's figures (run r40) where they exist. Slacks are the flow's own at the final stage (slow setup, fast
hold) and the sign-off's ``slack`` group.

.. list-table:: Main against this run, both at 4 threads
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 120 MHz, main
     - 120 MHz, r44
     - 140 MHz, r40
     - 140 MHz, r44
   * - Noise victims, func slow / fast, shift slow / fast
     - 1 / 1, 0 / 0 (tie net into ``A_BIST_BM[4]``, ``net11354``)
     - 0 / 0, 0 / 0
     - data 2 / 2
     - **1 / 1**, 0 / 0 (``data_4265`` into ``A_BM[62]``, ``net11642``), open
   * - Crosstalk bound: setup func, setup shift (rst_n), hold
     - +0.556, **-0.034** (21 endpoints), +0.023 ns
     - +0.487, +0.204, +0.024 ns
     - +0.231, +0.182, +0.036 ns
     - +0.226, +0.205, +0.036 ns
   * - Lowest density window, Metal1 to Metal5 (%)
     - 40.75, **24.87**, 26.04, 30.71, 34.81
     - 40.72, 30.73, 28.37, 30.50, 34.43
     - Metal2 24.15
     - 40.39, 30.07, 26.03, 27.45, 37.17
   * - Incremental sessions over capacity at their close
     - not read
     - none (spacing round 1 closed after three more sessions)
     - not read
     - none (noise after hold repair closed after one more session, spacing round 1 after three more and six releases)
   * - Noise nets spaced (rounds)
     - none
     - 77 (75 + 2)
     - none
     - 96 (95 + 1), 6 gave the rule up
   * - Reset distribution buffers, levels behind the mux
     - 349, 10
     - 252, 4
     - 
     - 252, 4
   * - Flow slack: slow setup, fast hold
     - +0.362, +0.117 ns
     - +0.690, +0.114 ns
     - +0.383, +0.103 ns
     - +0.376, +0.117 ns
   * - Sign-off slack group: setup, hold; electrical
     - not run
     - +0.506, +0.113 ns; pass
     - 
     - +0.215, +0.115 ns; pass
   * - Cells without fill, wire length
     - 58,650, 3.571 m
     - 58,544, 3.582 m
     - 
     - 58,328, 3.600 m

Not run
-------

The kit's DRC and LVS were not run on these layouts (``signoff run --only drc,lvs`` takes about an hour), so the
0.45 um fill keep-out on Metal3 and the spaced routes have only the router's own check behind them; the Metal2
keep-out passed the kit's deck in run e07. The full sign-off, ``make em`` and ``make clock_report`` were not run.
``make footprint`` fails on the 120 MHz build of this run and of ``193b6d9`` alike (209 pins differ from release
1.0's), and so does the grade's ``make views`` against the 120 MHz LEF, because that commit places the 120 MHz
macro's pins anew. The grade, which copies release 1.0's pins, passes ``make footprint``.
``make ties`` stays open on the tied SRAM inputs as before (1,026 and 1,028 faults). ``make spares`` and ``make
check`` pass. The incremental report lists the edges that a session leaves over capacity. The router also warns
of overflow already in the routes it read back (GRT-1276, 672 tracks at 120 MHz), which no session report lists.
``repair_routed_timing`` makes global routes of its own, which the flow cannot read.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Threads
     - Final DEF (sha256)
   * - 120 MHz, main
     - ``193b6d9``
     - 4
     - ``e8f0cbb64ceed87eaa3fc9b1b92e632d7f3b4e3d8a85d53ddcff1420589e1f01``
   * - 120 MHz, r44
     - ``486c8b8``, the same DEF again at ``ec35308``
     - 4
     - ``11b1a433798b8f769f2c5fc3dac5cc0db050dfc05a6e47da63fd5a56cbd281bf``
   * - 140 MHz, r44
     - ``ec35308``
     - 4
     - ``2ba4b9d32db3c693177ffddadfce195c353df4ef0ddbf0860e3cae009da6f270``

Commands, for each grade: ``make THREADS=4 GRADE=g gds views crosstalk density``, ``make footprint spares ties
check`` and ``signoff run signoff/CONFIG.toml --only slack,electrical -j 4 --out DIR``. The starved session ran as
``BUILD_DIR=COPY laypnr -exit tests/route/starved_session.tcl`` on a copy of the 120 MHz build's global routing
database.
