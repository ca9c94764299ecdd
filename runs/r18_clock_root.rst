r18: clock root and the Metal2 reserve after the test-enable change
===================================================================

The flow, rebuilt from a clean clone at commit ``a8fced0`` with the clock gates' test enable on ``scan_en``,
reached GDS with no routing violation, but the clock report failed on the tree's root:

.. code-block:: text

   clock tree: root clkbuf_0_clk_root12067 (sg13g2_inv_16, 3 loads) 86.4 um from the die's centre
   root                   FAIL clkbuf_0_clk_root12067 86.4 um from the die's centre

The root buffer ``clk_root`` was at the centre as placed, but the tree builder had hung its own first branching
cell below it, at the centroid of the clusters it feeds, and that cell is the tree's real root. In r13 the builder
had branched at the root buffer itself. ``flow/clock_tree.tcl`` now moves that cell to the die's centre as well,
and the report gives 6.1 um.

That move shifted the placement a little, and global routing then left one Metal2 edge over capacity:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:16 usage:17 congestion:1
       bbox = (856.8000, 338.4000) - (864.0000, 345.6000) on Layer -

It lies in the corridor beside the north-east corner of ``u_post2``, inside the south-west mouth's soft blockage,
where the wires along the macro's pin edge turn south into the channel. The same corner needed Metal2's reserve
lowered in r09 and r10. A smaller reserve over the mouths alone cannot be set, because a region adjustment cuts
capacity on top of the layer's own (16 edges over with 0.15 there). Metal2's reserve went from 0.30 to 0.25 over
the whole block instead.

.. list-table:: Flow figures on 8 threads, the router's own extraction
   :header-rows: 1

   * - Build
     - Overflow
     - Setup (slow)
     - Hold (fast)
     - Router DRC
     - Clock root
   * - ``a8fced0`` as committed
     - 0
     - +0.404 ns
     - +0.101 ns
     - 0
     - 86.4 um
   * - first branching cell moved
     - 1 edge
     -
     -
     -
     - 6.1 um
   * - and Metal2 reserve 0.25
     - 0
     - +0.582 ns
     - +0.101 ns
     - 0
     - 6.1 um

With both, the tightest global-route area is at (43, 1080) um, on the west side gap, at 107% of what detailed
routing can fill over 0.1% of the die, and the detailed router and the antenna check leave no violation.
