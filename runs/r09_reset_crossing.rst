r09: first full sign-off, reset crossing and the south-west channel mouth
=========================================================================

The first full sign-off ran on the layout of r07 (commit ``0a9af85``). Its crossings check failed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 165 crossings with no [[crossing]] entry: rst_n (asynchronous) to
         u_reset_sync.stage2 (clk).

``rst_n`` reached 165 flops directly: the BIST port registers, the ``bist_en`` delay line and the SRAM banks'
read flags, which must keep running while ``bist_en`` holds the functional reset. Only a synchronizer may take
the raw reset, so those flops now take a second two-flop synchronizer that ``bist_en`` does not hold, and the
reset is listed as a reset crossing in functional mode (commit ``e3c74d7``).

The placement moved a little with the two new flops, and global routing then left one vertical gcell edge over
capacity at the north-east corner of ``u_post2``, 22 wires for 21 tracks. A 60 um soft blockage at the channel
mouth (from 40) moved it to 15 for 14 at the same corner; lowering the Metal2 routing reserve from 0.45 to 0.35
gave the vertical layers the missing tracks, and the route closed with no overflow (commit ``68dc35b``):

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup (slow)
     - Hold (fast)
     - DRC
   * - mouth 40 um, Metal2 0.45
     - 1 edge
     - 
     - 
     - 
   * - mouth 60 um, Metal2 0.45
     - 1 edge
     - 
     - 
     - 
   * - mouth 60 um, Metal2 0.35
     - 0
     - +0.528 ns
     - +0.101 ns
     - 0
