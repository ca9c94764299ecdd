r34: noise analysis and its fixes
=================================

Release 1.2 judged glitches by a bound: the Liberty's switching slope as the victim's holding resistance,
every neighbour switching at once, and 20% of the supply as the margin. ``make crosstalk`` now keeps that
bound as a figure and decides by a noise analysis instead, with the receivers' immunity curves and the
drivers' holding resistance simulated from the kit's cell netlists (``scripts/characterize_noise.py``,
``flow/noise/``). The implementation notes give the method. This record covers the fixes at the cause that
followed, on the 120 MHz macro first and then on both grades. Layouts were rebuilt at 8 threads (6 for the
grade where both ran side by side).

The release 1.2 layouts under the final tables
----------------------------------------------

Read by the analysis as committed, the release 1.2 layouts fail on data victims alone. No glitch reaches a
clock or asynchronous pin past its curve, including the grade's reset and tie nets that the bound flagged
(0.30 V at 0.13 ns against a curve of 0.89 V). The failing victims were read by class before any fix:

.. list-table:: Failing victims of the release 1.2 layouts (slow / fast)
   :header-rows: 1

   * - Class
     - 120 MHz
     - 140 MHz
   * - Buffer or inverter driving
     - 82 / 55
     - 111 / 44
   * - Flop driving (``sg13g2_sdfrbpq_1`` mostly)
     - 39 / 14
     - 42 / 10
   * - AND-OR or simple gate driving (``sg13g2_a221oi_1`` mostly)
     - 22 / 2
     - 8 / 2
   * - Into an SRAM input (static margin 0.216 / 0.264 V)
     - 30 / 32
     - 18 / 15
   * - BIST write data and address
     - 53 / 39
     - 39 / 29
   * - Posterior, history and edge BIST read data
     - 42 / 12
     - 83 / 10
   * - All failing
     - 143 / 71
     - 161 / 56

As the release 1.2 notes expected, the victims are long bus runs behind the smallest flops, AOI cells and
repeaters, and the SRAM inputs at the end of the BIST buses, whose static margin no long coupled run meets.
The AOI cells hold with 11 kohm and more (``sg13g2_a221oi_1``, high level, a third of the supply), against
2.9 kohm for ``sg13g2_inv_1``.

Attempts
--------

Attempts 1 to 3 were judged with an interim holding table, the large-signal resistance bounded from the first
characterization's incremental one, which reads up to 40% higher than the final table. Their counts are for the
120 MHz macro, slow / fast.

1. At global routing, every weak driver of a load over 60 fF gets a strong buffer or becomes a strong
   repeater whatever its slack, and every SRAM input whose driver stands over 40 um away gets a buffer beside
   the pin (778). From 156 / 74 to 90 / 49. The repairs after the pass had added weak repeaters of their own
   (``rebuffer*``), and a buffer near an SRAM pin could still drive a long net to other loads.
2. The pass runs again after the repairs, loads over 150 fF take the strongest cells, and the limit drops to
   40 fF. 65 / 67. Left: BIST buses behind ``sg13g2_inv_8`` and ``sg13g2_buf_16`` with 30 to 80 neighbours,
   and AOI outputs of 40 to 90 fF that the load limit did not reach.
3. The limit becomes the holding time constant, the table's resistance times the load, over 0.2 ns; SRAM
   inputs are judged by their net's extent; and runs over 0.12 pF after placement take twice the spacing
   (940 nets). Global routing overflowed one edge by one track after the repairs. With 0.2 pF (144 nets) it
   routed: 26 / 29.
4. A time constant of 0.12 ns, the strongest cells from 0.1 pF, and a second sizing in the routing stage's
   repair on the extracted loads (about 1,700 repeaters). 12 / 25 on the interim table. On the final tables,
   with the committed flow: 8 / 21 in the 120 MHz macro and 17 / 40 in the grade. Two further settings
   overflowed global routing and were dropped: twice the spacing from 0.15 pF (491 and 502 nets, 137 and 87 of
   them released, both grades still over), and twice the spacing on the reset distribution's own long nets for
   the grade's shift reset paths (93 nets, one edge still over after three releases).

The remaining victims are bus runs of 150 to 300 fF behind size-8 and size-16 repeaters, with 30 to 80
neighbours that the analysis lets switch together, where the victim's time constant is already shorter than
the window in which they switch. Only fewer or farther neighbours would help, and the spacing that would give
them does not fit the channels. They stand in ``tb/pending``.

.. code-block:: text

   glitch of >0.807 V, 0.080 ns on net8751 into _58958_/A2 (combinational, curve 0.754 V) at the fast corner, hold
   glitch of 0.316 V, 0.087 ns on net24593 into u_posterior_mem.u_post2.g_64.u_macro/A_DIN[30] (SRAM, curve 0.216 V) at the slow corner, hold

Tied asynchronous pins
----------------------

Every ``RESET_B`` held inactive, 4,259 in each grade and one per spare flop, now has a tie cell of its own
within 10 um of the pin, with no buffer, and the 797 (120 MHz) and 802 (140 MHz) buffers of the old tie nets
are gone. ``make ties`` measures it on the final layout: at most 10.0 um, median 4.8 um. On the release 1.2
layout it failed with 4,258 pins behind buffers and the farthest at 2,181.7 um. In the grade the routing
stage's repair once left a register 14.6 um and once 12.8 um from its tie with held cells on every site near
the pin; such a register now moves beside its tie.

Hold buffers of the crosstalk repair
------------------------------------

The routing stage's repair against the bound put 1,481 hold buffers into the 120 MHz macro in release 1.2 and
1,306 now, and 1,447 and 1,338 into the grade. Every one answers a hold check under the bound at the fast
corner, with the capture clock slowed by its neighbours and 0.05 ns kept, so none was taken out.

Timing of the bound
-------------------

.. list-table:: Timing of ``make crosstalk`` (ns, nominal in brackets)
   :header-rows: 1

   * - Check
     - 120 MHz, 1.2
     - 120 MHz, r34
     - 140 MHz, 1.2
     - 140 MHz, r34
   * - Setup, functional, slow, x2
     - +0.754 (+1.481)
     - +0.796 (+1.602)
     - +0.083 (+0.309)
     - +0.023 (+0.448)
   * - Setup, scan shift, slow, x2
     - +0.164 (+0.416)
     - +0.200 (+0.478)
     - +0.052 (+0.347)
     - -0.037 (+0.266)
   * - Hold, fast, x0
     - +0.036 (+0.101)
     - +0.010 (+0.115)
     - +0.032 (+0.096)
     - +0.029 (+0.107)

The grade's scan-shift recovery paths run from ``rst_n`` through ten stages of the reset distribution, already
of the largest size, and miss the bound by 0.037 ns on 49 endpoints. The flow's repairs time the functional
mode alone and cannot see them. Spacing the distribution's nets overflowed global routing, as above, so the
miss stands in ``tb/pending`` with the remaining victims.

Not run or not checked
----------------------

These figures come from the build folders of the flow as committed at ``1b60fd6``; the sign-off run of that
commit (r35) rebuilds the layouts and gives the release figures. A non-default rule for the clock tree was not
finished for this release (see ``tb/pending``, row ``em``). Glitches at output ports are reported and not
judged, since their receivers are outside the block.
