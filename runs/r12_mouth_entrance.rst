r12: channel mouth entrances
============================

The RTL changes for the review cases R11 and R14 (a seven-beat packet and the ``no_pulse`` flag, about 20 cells)
moved the placement a little, and global routing on 8 threads stopped with two gcell edges over capacity:

.. code-block:: text

   violation type: Horizontal congestion   capacity:24 usage:25
       bbox = (828.0000, 345.6000) - (835.2000, 352.8000)     lane 21 posterior bits, clock leaves
   violation type: Vertical congestion     capacity:16 usage:17
       bbox = (1159.2000, 1065.6000) - (1166.4000, 1072.8000) edge-memory BIST data, lane 10 edge bits

Both lie at the entrance of a channel mouth. The first is over the north-east corner of ``u_post2``, where the
wires along its pin edge turn south into the mouth. The second is just below the south-west corner of ``u_post1``,
where the bus from the band enters the north-east mouth. The soft blockage of each mouth stopped at the inner
macro's edge, so global placement packed lane cells right against that corner, and the same corner of ``u_post2``
had needed the Metal2 reserve lowered twice before (r09, r10).

Each mouth's soft blockage now has a second part, 20 um into the band and 20 um back over the inner macro's
corner (``mouth_apron`` in ``flow/settings.tcl``). We also tried routability-driven global placement alone, on a
copy of the flow. Both removed the overflow at global route on 4 threads, and the entrance blockage kept more
setup slack:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup (slow, flow)
     - Hold (fast, flow)
     - Router DRC
   * - new RTL, as r11
     - 2 edges
     -
     -
     -
   * - routability-driven placement (4 threads)
     - 0
     - +0.173 ns at global route
     - +0.101 ns
     -
   * - mouth entrances (4 threads)
     - 0
     - +0.457 ns at global route
     - +0.100 ns
     -
   * - mouth entrances (8 threads, commit ``6a88db3``)
     - 0
     - +0.523 ns routed
     - +0.101 ns
     - 0

The sign-off command's slack and electrical items (``--only slack,electrical``) on that routed layout passed, with
func setup +0.809 ns, shift recovery +0.349 ns (from ``rst_n``) and fast hold +0.077 ns, against +0.426, +0.036
and +0.087 ns in r11. The tightest global-route area moved into the band at (547, 619) um, at 104% of what
detailed routing can fill over 0.1% of the die, and the detailed router left no violations. The full sign-off of
this layout is run r13.
