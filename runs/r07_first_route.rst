r07: first detailed route and GDS
=================================

Detailed routing from r06's global route finished with 0 violations and 0 antenna violations. On extracted
wires the fast-corner hold fell to +0.022 ns, and a second repair on the extracted wires brought it back to
+0.101 ns. A first partial sign-off (slack and electrical) then failed ``electrical/port_buffers``: 103 outputs
were driven straight from logic. A buffer on every output port fixed it, and the next run passed 19 of 19
electrical and 39 of 39 slack items.

.. code-block:: text

   slow setup wns_ns 0.593 tns_ns 0.000
   slow hold  wns_ns 0.166
   fast setup wns_ns 2.519
   fast hold  wns_ns 0.101
   slow_insertion      registers 1.505 to 1.668, mean 1.573 ns
   slow_register_skew  0.164 ns over 5993 registers
   slow_sram_lead      16 pins lead by 0.787 to 0.836 ns
   fast_register_skew  0.056 ns
   fast_sram_lead      16 pins lead by 0.339 to 0.369 ns

Utilization is 53.2% after the tree and repair (46.0% at the floorplan). The full sign-off of this layout is
recorded separately.
