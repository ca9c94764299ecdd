Release 1.6
===========

Release 1.6 of Ambleside-FEC is release 1.5 with a second metal-only step. The nets that release 1.4's noise
analysis found over their receivers' immunity, and every net near that point, are routed again at twice the
spacing, the clock trunk drivers' taper pieces take the trunk's width, and the Metal2 density window near the kit's
minimum is filled again more densely. The base is still release 1.4, commit ``afd7b67``, whose base layers are on
masks, and the change is commit ``6527d71`` (layouts made by ``e5c0ff4``, whose ECO scripts it keeps). RTL, bench,
cases and the ``phase_limit`` change are those of release 1.5, so the block's function, ports and timing budgets
are unchanged. ``signoff run`` of each grade's ECO configuration gave SIGNOFF PASS on the new layouts (run e07),
and its release bars passed on both (run e08).

The spacing step
----------------

The step runs on the ``phase_limit`` step's layout, which must equal release 1.5's, and adds, removes, resizes and
moves no cell. It first widens each trunk driver's taper piece, the router's 0.20 um piece where a trunk net of
double width meets its driver's pin, unless the router's rule check finds a marker near it. It then judges every
signal net with 1 fF of coupling or more as the routing stage's last noise pass does, with every neighbour
switching at once, which reads 5 to 15% above the analysis. Each net at 0.95 of its curve or more takes the rule
``noise_spacing`` (twice the spacing on Metal2 to Metal5) and is routed again with every other net held. Tie nets
into SRAM pins count too. Moving a run moves its neighbours, so the nets are judged again after each round, with
the fill in place, for at most three rounds.

The refill changes the fill of every metal across the block. Each 800 um window is then measured as the kit's
density deck places them, and a Metal2 window under 25.3% is filled again at 0.45 um spacing, the kit's 0.42 um
and a little, in place of the base's 0.6 um. In both grades that was the window from (800, 400) to (1600, 1200),
which release 1.4's grade layout already missed (24.15% against 25%).

Nine masks change against release 1.4, Metal1 to Metal5 and Via1 to Via4, where release 1.5 changed five
(seven in the grade). That was decided with the change: most of the victims run on Metal4 and Metal5, where only
those layers' masks can move them apart.

.. list-table:: Release 1.6 against release 1.5 (runs e06 and e07)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Nets spaced (rounds)
     - 67 (64 + 3)
     - 72 (70 + 2)
   * - Noise victims (``make crosstalk``)
     - none (2 at slow and 2 at fast)
     - none (2 and 2)
   * - Crosstalk bound: setup func, setup shift, hold
     - +0.674, **-0.001**, +0.060 ns
     - +0.229, +0.180, +0.042 ns
   * - Lowest metal window (``make eco-density``)
     - Metal3, 26.48% (Metal2 24.95% before mending)
     - Metal3, 26.06% (Metal2 24.06%)
   * - Taper pieces widened
     - 132 of 153, on 93 nets
     - 122 of 137, on 85 nets
   * - Clock nets over the RMS stand-in at the fast corner
     - 13, up to 159% (20)
     - 25, up to 228% (29)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Masks changed against release 1.4
     - 9 (5)
     - 9 (7)

Every sign-off slack is within 2 ps of release 1.5's at every corner in both modes (run e07): setup +1.609 ns in
the functional mode and +0.336 ns in scan shift at 120 MHz, +0.384 and +0.336 ns in the grade, hold +0.116 and
+0.102 ns. Power (29.79 and 35.21 mW) and IR drop (0.055% and 0.066%) are release 1.5's, and the clock report's
skew and insertion are unchanged.

.. list-table:: Final files of release 1.6 (run e07, SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - 120 MHz, ``eco/final/ambleside_fec.def``
     - 4a319381109d739d25899bb26a59cc82b7bb7fae489a43eb805d9caacf2655cb
   * - 120 MHz, ``eco/final/ambleside_fec.gds``
     - 51b01bec9745fdfa912ca239ca04fed50db150619418958f95a1e4b8231e2307
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.def``
     - 8a49e21d03cca9094e4ba20db53e7928b40cb3db8df3328f913bd457b0a30e6d
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.gds``
     - 0c083c5dbbf83192b5a3072ed647b4a94b0d294a19a050e0a855e341c2983cba

Rebuilding releases 1.5 and 1.6
-------------------------------

The sources on main hold status bit 13 since commit ``193b6d9`` and no longer carry the ECO, so both releases
are rebuilt from release 1.6's commit, in a worktree of their own with ``build`` linked to an empty folder:

.. code-block:: text

   git worktree add ../release_1.6 6527d71
   cd ../release_1.6
   mkdir -p ../release_1.6_build && ln -s "$(realpath ../release_1.6_build)" build
   make eco

``make eco`` builds release 1.4's base layout of each grade at the commit's 8 threads, the 120 MHz macro first,
and stops unless its final DEF matches the released hash in ``signoff/base_def.sha256``. On each base it then
synthesizes the patched copy of the RTL and runs the ``phase_limit`` step, whose DEF must match release 1.5's
(``signoff/phase_limit_def.sha256``), then the spacing step and the Metal2 mending, and ends with the net, mask and
density checks. Release 1.5's DEF is ``build/eco/phase_limit/ambleside_fec.def`` (``build/grade_140/...`` for the
grade), and release 1.6's files are those of ``build/eco/final`` and ``build/grade_140/eco/final``, whose hashes
are in the table above. Release 1.5's GDS comes from ``make eco`` at its own commit, ``b809bfc``, which run r50 did not run. In run r50 the
rebuild took 47 minutes on a machine shared with other runs and gave every DEF of releases 1.4 to 1.6 with its
released hash. The GDS files carry the date they were written, so their hashes differ from the release's on every
rebuild, and only the DEF hashes are checked.

Open and not checked
--------------------

* At 120 MHz the scan-shift recovery from ``rst_n`` under doubled coupling ends at -0.001 ns on two registers
  (+0.007 ns in release 1.4). The path's delay is unchanged, and the clock's mean arrival, which anchors the
  input delay, is 8 ps later under the doubled coupling. Builds without the mending or the tapers end at -0.000 ns.
  The sign-off's own recovery slack is met. Routing the reset distribution's trunk again at three times the spacing
  made it longer and the bound worse (-0.020 ns, run e06).
* The clock nets over the RMS stand-in (``tb/pending`` row ``em``). The worst sit on two-cut Via1s over 0.8 mA,
  single Via1 cuts and 0.16 um Metal1 at the drivers' pins, and two quadrant trunk pieces whose widening met a
  rule marker. Moving the drivers' vias along their pins takes them further on the base flow (run r42), and
  could be a later metal-only step. Bounding the drivers' load needs new cells.
* The tied SRAM inputs beyond the registers' 10 um tie reach (row ``ties``) and the 140 MHz grade's register skew,
  12% over release 1.2's. Both need cells moved or added, so their fixes (runs r42 and r43) wait behind settings
  for a re-spin of the base layers.
* Release 1.4's base layouts keep their noise victims (row ``crosstalk``), and its grade layout its Metal2 window
  at 24.15%, since the spacing and the mending are part of the ECO.
* The step spaces one net that its own reading still puts at 0.959 of its curve; the analysis passes it.
