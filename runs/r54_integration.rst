r54: release 2.0's flow put together, and its layouts at 8 threads
==================================================================

Runs r44 (routing stage), r46 (clock tree and its current), r48 (SRAM ties and rows) and r51 (sources) were built
on branches of their own. This run joins them on the main line and builds both grades from synthesis at 8
threads, the thread count of the release (``make gds views``, ``make GRADE=140 gds views``), then runs every
project check and the sign-off's power, slack and electrical groups on each layout (``signoff run CONFIG --only
power,slack,electrical -j 4 --out ...``, with ``frozen`` for the grade) and ``make em`` on their output.

Four things failed on the first joined build, and each was fixed in the flow before the layouts of this record:

* The grade's routing stage stopped on its own overflow check (design review R55) in the leaf balancing's
  session: ``clock balance: global routing left 11 gcell edges over capacity``, all on the heavy leaf
  ``clknet_10_37__f`` near the east side, whose balancing had resized the driver below it. The balancing routes
  clock nets itself and swaps their vias after, so its session may now relax a clock net across a full edge
  as the global routing stage does (``clock balance: clock nets across edges over capacity give up their
  spacing``, then no edge over capacity).
* The grade kept one noise victim, ``_19980_`` (``sg13g2_inv_16``), 0.626 V against its receiver's curve of
  0.626 V at the fast corner. Its spacing had been given up in the first round for an edge over capacity, and
  such a net was never chosen again. A released net is now chosen once more in a later round.
* The stricter tie check of run r53 found a tie cell without a load in each grade (``_63940_``, ``_61842_``).
  Synthesis holds scan_out low through one tie cell and a buffer for each port, and the scan stage took the
  buffers off and left the tie. The scan stage now takes such a tie out.
* Two SRAM inputs shared each tie (``sram_tie_fanout`` 2), where the target asks for a tie cell of its own.
  With 1, A_BM[i] and A_BIST_BM[i] (1.375 um apart) take two abutting ties, and all 1,032 fit the pin-edge row
  pieces within 8.7 um of their pins.

.. code-block:: text

   scan: tie cell _63940_ without a load taken out                                          (120 MHz)
   tied SRAM inputs: 1032 tie cells of their own, 0 of them shared, 1032 of the repair's removed
   noise spacing: 50 nets spaced, 0 at 0.95 of their curve or more                          (120 MHz)
   noise spacing: 83 nets spaced, 1 at 0.95 of their curve or more                          (140 MHz)
   clock balance: no gcell edge over capacity

Layouts and checks
------------------

Final DEFs (SHA-256): 120 MHz ``b598b260d2bd091f1ba169122830557b8c17a6ef430f4bb8d403b8c643d3a550``, 140 MHz
``039a1f9f63aa93897f1a0cab83a677b5a160eda35c93b184d4171c05088b0438``, from commit ``e3289aa``'s flow files.
They are the hashes in ``signoff/base_def.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 120 MHz
     - 140 MHz
   * - Sign-off slack group: setup, hold (ns); electrical
     - +0.530, +0.109; pass
     - +0.345, +0.092; pass (frozen pass)
   * - Crosstalk bound: setup func, setup shift (recovery from rst_n), hold (ns)
     - +0.402, +0.322, +0.053
     - +0.190, +0.188, +0.048
   * - Noise victims, both modes and corners (``make crosstalk``)
     - none
     - none
   * - Tied SRAM inputs (``make ties``)
     - 1,032 on 1,032 ties, largest 8.7 um
     - the same
   * - Lowest density window (``make density``)
     - Metal3, 28.97%
     - Metal3, 26.05%
   * - Register skew slow / fast against release 1.2
     - 0.162 / 0.054 ns (-7.6%, -19.2%)
     - **0.163** (+33.9%) / 0.054 ns (+9.0%)
   * - Mean insertion slow / fast against release 1.2
     - +8.4%, +6.5%
     - +1.7%, -0.5%
   * - Clock nets over the RMS stand-in at the caps, fast / slow
     - **27 / 1**, up to 196%
     - **19 / 2**, up to 243%
   * - Footprint, spares, floorplan and scan (``make footprint spares check``)
     - pass; 76 modules, farthest register 136.2 um
     - pass; 78 modules, 135.1 um
   * - Power on the workload (sign-off)
     - 30.53 mW
     - 35.99 mW

Two items stay open, and the routed repair's overflow is a third (below); ``tb/pending`` lists all three.

The grade's skew
----------------

An earlier joined build with two SRAM pins on each tie, before the three fixes above, read 0.112 ns at the
slow corner, within 10% of release 1.2's 0.122 ns. This run's layout reads 0.163 ns: its leaf balancing started
from 0.168 ns and sized three drivers to 0.158 ns, with the lane gate's leaf ``clknet_leaf_94__00556_`` the
earliest and ``clknet_leaf_96_clk_root11868`` the latest. The tree stage leaves the grade at 0.066 ns in every
build of runs r46 and r54, so routing sets the figure, and it moves with any change to the routes. A build of
this flow with two pins a tie again was started to see whether the figure follows the ties, and was stopped at
the routing stage's detailed route for time; it gives no figure.

The routed repair's overflow
----------------------------

The review found that the router's repair on extracted wires (``repair_routed_timing`` in the routing stage)
opens global route sessions of its own, whose congestion report says 394 edges (120 MHz) where the session
before it read none (design review V4). Two changes were built at 120 MHz on a scratch copy:

.. code-block:: text

   guides before the routed repair: no gcell edge over capacity
   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 788 tracks. ...
   Error: route.tcl, 52 routed repair: global routing left 439 gcell edges over capacity

   (layer adjustments 0 for the repair)
   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 59 tracks. ...
   Error: route.tcl, 55 routed repair: global routing left 38 gcell edges over capacity

A fresh global route reads no overflow, and the repair's sessions still start over capacity, so they count the
detailed wires against the global router's capacity, whose adjustments hold 10 to 25% of each layer back for
the detailed router. Even with no adjustment 38 edges stay over. The detailed routes end with no violation on
every layout. Neither change is kept, and the item stays open.

Recount
-------

``make recount RECOUNT_BEFORE=...`` and ``make buffer_causes CAUSE_BEFORE=...`` ran on both layouts against
release 1.4's final layouts, rebuilt at commit ``6527d71`` (run r50), and release 1.4's cause tables of run r52.
The implementation notes give the table by class and the reason of each change. In all the 120 MHz macro has 11
cells fewer than release 1.4 (57,844) and the grade 5 more (58,461).

.. code-block:: text

   total        16318  16432   fanout -307  hold +8  hold,b +19  slowhold,b -101  noise +378  long run -36  none +218   (120 MHz)
   total        16869  16932   fanout -7    hold -2  hold,b -104 slowhold,b -113  noise +30   long run +67  none +257   (140 MHz)

Not run here
------------

The sign-off's DRC, LVS and the rest of its checks ran in the release run (r55), not here. The kit's density
deck was not run on these layouts.
