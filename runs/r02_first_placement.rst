r02: first placement on the designed floorplan
==============================================

Synthesis to legal placement with scan flops swapped in and eight chains stitched. The outline came from the
measured area: 558,044 um2 of cells and 631,601 um2 of macros at 46% give a core of 1969.4 by 1311.7 um (46.1%,
aspect 1.50). Timing at the slow corner with 5% derates, 0.25 ns setup uncertainty, ideal clocks:

.. code-block:: text

   wns_ns 0.429
   tns_ns 0.000
   hold_wns_ns -0.681
   0.429 u_history_mem.hist_rdata[7]  u_estimator.word_photons[7]
   0.446 u_history_mem.u_history.g_512.u_macro  u_history_mem.hist_rdata[12]
   0.462 u_history_mem.hist_rdata[0]  u_timing.word_error[7]

The worst paths leave the history read register, which drives about 0.15 pF of wire to the band's west end,
into the eight-slot sums of the estimator and the timing tracker (about 35 levels). Both sums gained a pipeline
stage before the next run. Hold misses are the SRAM inputs, left for the clock tree's early SRAM branch. Setup
is within the aim of 5% of the period (no worse than -0.42 ns), so the long-path work in the RTL stops here.
