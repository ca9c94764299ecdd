r28: spare cells and a metal-only trial change
==============================================

The legalize stage now places spare modules among the placed logic before the clock tree (commit ``1d6d989``),
and both grades were built with them at 8 threads. The implementation notes give the module and the grid. The
first build placed 78 modules at 120 MHz, 50 on the 10 by 7 grid and 28 for registers that the grid left more
than 135 um away, mostly along the band's edges beside the inner macros and in the read channels:

.. code-block:: text

   spares: 78 modules, 50 on a grid of 10 by 7 at 198.6 by 189.0 um
   spares: 78 modules, 1092 cells, largest cell distance from its module centre 28.0 um
   spares: farthest register 135.5 um from a module centre, reach 150.0 um

The grade placed 81 modules, with its farthest register 136.1 um from a module. The tree builder took the
do-not-touch spare flops, whose clocks are tied low, without complaint. ``make spares`` passed on both final
layouts, and the CI's equivalence of the placed netlist, the floorplan and scan check, the clock report and
``make path_report`` passed at 120 MHz. The scan check first counted the 78 spare scan flops as flops outside the
chains. They stay out by design, so the check now skips cells named ``spare_*``.

A full sign-off run of this 120 MHz layout passed every check it reached before the layout was rebuilt with the
crosstalk fixes of r29 (DRC had not ended). Its equivalence check proved 5,997 registers, the same count as
release 1.1, so it drops the spare flops, which have constant inputs and no load.

``make spares`` was seen to fail on a copy of the final DEF with the 14 cells of module 40 removed:

.. code-block:: text

   spares: 77 modules, 1078 cells in /var/cache/ambleside/bad_spare_module.def
   spares: 14 spare cells of the placed layout are gone
   spares: 27 registers lie further than 150.0 um from a spare module, u_lane\[0\].u_node.posterior_out\[3\]$_DFFE_PP_ at 167.5 um
   spares: FAIL, 12 faults

The sign-off command could not take release 1.0's footprint DEF, which has no cells, as a ``frozen`` start:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 31 s
           error run: /var/cache/ambleside/fz120/frozen/start.v holds no cell in ambleside_fec

So ``make footprint`` compares die, rows and pins with it instead, on both grades. It was seen to fail on a row
moved by one site, a pin moved by one site and a shorter die. The 140 MHz grade keeps its ``frozen`` check against
the 120 MHz final DEF.

Trial change
------------

``make spare_trial`` (commit ``445997c``) inverted ``phase_valid`` on a scratch copy of the 120 MHz final layout.
The nearest unused spare inverter lay 108.7 um from the port's output buffer. The first run stopped where the
inverter's input was moved off its tie net:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_8_inv_0

A change must release the spare and its tie net from do-not-touch first, as the integration notes now say. With
that, the four touched nets routed with no violation in 1.5 s, and the fill went back with the flow's rules.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  frozen       1 of 1 items passed, 87 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The equivalence check proved 111 outputs and 5,997 registers of the changed layout equal to the netlist of the
patched RTL. DRC, LVS and timing of the trial layout were not run, and it is not part of any release.
