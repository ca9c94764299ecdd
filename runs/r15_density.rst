r15: the kit's density rules on the signed-off layout, and metal fill
======================================================================

The block was routed without metal fill, and its abstract obstructs Metal1 to TopMetal1 over the whole outline,
so the chip's fill cannot reach inside it. Every density window that lies over the block then depends on the
block's own metal. Sign-off had not run the kit's density rules until this run. They ran on the layout of run
r13 as rebuilt at commit ``a18a94d``, in the sign-off's ``drc`` check with ``[decks] density = true`` from
``signoff/ambleside_fec.density.toml``, which a variable of the configuration selects::

    signoff run signoff/ambleside_fec.toml --only drc -D decks=signoff/ambleside_fec.density.toml -j 4

The run took 1,943 s on 4 threads, 794 s of it in the density deck. The main and the extra rules found nothing,
and every metal failed its density rules:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 1943 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
         fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
         fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
         ...
         fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The global rules take the density over the whole die (2.70 mm2), and the window rules each 800 by 800 um window
on a 400 um step, 15 windows over this die. Metal2 to Metal5 were below 25% in every window.

**Fill.** ``flow/metal_fill.tcl`` is a new stage after the ECO stage, the last one that changes wires. It runs
``density_fill`` over the core, with squares of 5, 3, 2 and 1 um on Metal1 to Metal5, 0.6 um from every wire,
pin and other fill shape, and squares of 10 and 5 um on TopMetal1, 3 um apart and 4.9 um from the straps. It
leaves TopMetal2, which belongs to the chip, and the 10 um margin at the die edge, where the chip's wires come
up to the block. The platform's own rules (2 by 5 um shapes, 1.0 um from other metal) were tried first and
would have brought Metal1 to Metal5 only to 26.7, 23.6, 26.9, 28.3 and 28.1% (the unfilled figures plus the fill's
area), and our squares with the same 1.0 um to 32.0, 32.3, 33.0, 38.0 and 37.5%. The fill is in the database and
the final DEF (``FILLS``). The GDS merge moves it from the cell that KLayout's DEF reader makes for it into the top
cell, on datatype 22 of each layer. The stage took 3 s on the database of ``11_eco`` and
added 583,044 shapes on six layers.

The fill was run on a copy of the build, followed by the final stage and the GDS merge, and the sign-off judged
that layout with ``--only routing,drc,lvs`` and the density deck (2,270 s). Routing and LVS passed with the fill,
the main and the extra rules found nothing, and only two global rules failed:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 815 s
   PASS  routing      6 of 6 items passed, 855 s
   FAIL  drc          3 of 5 items passed, 2266 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table:: Density by layer, in % of the die (global) and of each 800 um window
   :header-rows: 1

   * - Layer
     - Kit's bounds, global / window
     - Global, r13 layout
     - Windows, r13 layout
     - Global, with fill
     - Windows, with fill
   * - Activ
     - 35 to 55 / 25 to 65
     - 32.50 (AFil.g)
     - 32.11 to 35.71
     - 32.50 (AFil.g)
     - 32.11 to 35.71
   * - GatPoly
     - at least 15 / none
     - 23.67
     -
     - 23.67
     -
   * - Metal1
     - 35 to 60 / 25 to 75
     - 26.18 (M1.j)
     - 23.36 to 28.83 (4 of 15 below)
     - 40.49
     - 39.05 to 42.90
   * - Metal2
     - 35 to 60 / 25 to 75
     - 14.35 (M2.j)
     - 8.72 to 16.41 (all 15 below)
     - 36.57
     - 25.42 to 41.74
   * - Metal3
     - 35 to 60 / 25 to 75
     - 18.90 (M3.j)
     - 13.12 to 21.37 (all 15 below)
     - 36.19
     - 26.36 to 40.53
   * - Metal4
     - 35 to 60 / 25 to 75
     - 17.05 (M4.j)
     - 9.63 to 18.84 (all 15 below)
     - 42.61
     - 29.85 to 46.54
   * - Metal5
     - 35 to 60 / 25 to 75
     - 15.26 (M5.j)
     - 8.40 to 17.02 (all 15 below)
     - 45.28
     - 34.07 to 50.97
   * - TopMetal1
     - 25 to 70 / none
     - 5.79 (TM1.c)
     -
     - 44.89
     -
   * - TopMetal2
     - 25 to 70 / none
     - 0.00 (TM2.c)
     -
     - 0.00 (TM2.c)
     -

The sign-off reports the global figures and the failing windows. The lowest and highest window of every layer
come from the kit's density deck run alone on the same two GDS files, with the window minimum set to 100% so that
every window is reported (``run_drc.py --density_only --density_thr=2``, with ``MFil_h`` and ``AFil_g2`` at 1.0 in
a copy of the kit's rule values; 1,142 and 1,252 s). Its lowest windows of the unfilled layout are the sign-off's.
The lowest Metal2 window with fill, 25.42%, is the one at x 0 to 800 um and y 400 to 1,200 um, and it clears the
25% bound by only 0.42 points. A keep-out of 0.5 um instead of 0.6 um adds 1.8 points of Metal2 over the die,
should a later layout need it.

**What stays open.** AFil.g and TM2.c are global rules, which the kit sets for the whole die. The block's Activ
comes from its cells, filler cells and SRAMs, and the only places without cells are the die margin, the macro
halos and the channel blockages. Reaching 35% would take another 0.068 mm2 of Activ, about the area of the
whole 10 um margin, so Activ fill was not tried. TopMetal2 is the chip's layer over the block. Both are left to
the chip, whose fill reaches TopMetal2 over the block and whose global Activ density must make up the block's
2.5 points. The density deck stays in its own deck settings, outside the sign-off configuration, because these
two rules fail at the block level whatever the block does.

**Extraction.** The sign-off's extraction leaves the fill out. Its parasitics of the filled layout are the same
as without fill, byte for byte but for the date, and every item of ``--only parasitics,slack`` is the same in
both runs (func setup +0.809 ns and hold +0.077 ns, shift recovery +0.349 ns; 145 and 132 s). The flow's own
extraction does count the fill:

.. list-table:: The flow's extraction of the final layout (``flow/final.tcl``), without and with fill
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - Wire capacitance, all signal nets
     - 556.4 pF
     - 591.1 pF (+6.2%, median net +2.4%)
   * - Setup slack, slow corner, worst register path (shift network)
     - +0.865 ns
     - +0.841 ns
   * - Setup slack, slow corner, ``rst_n`` to a register's clear (4.0 ns bound)
     - +0.523 ns
     - +0.433 ns
   * - Hold slack, slow / fast corner
     - +0.185 / +0.101 ns
     - +0.207 / +0.109 ns
   * - Setup slack, fast corner
     - +2.504 ns
     - +2.475 ns

So the sign-off's timing of a filled layout is optimistic by the fill's share of the wire capacitance, which the
flow's extraction puts at 24 ps on the worst register path and 90 ps on the long reset tree. Both keep their
slack, but the sign-off does not see it, and this stays listed as a weakness of the sign-off's extraction.

Not checked: the fill stage in the flow's own stage chain and ``make signoff`` with it (the runs above used a copy
of the build), the hand-off views of a filled layout, and Activ fill.
