r20: density rules and the ends-only drop on the release layout
===============================================================

Runs r15 and r16 judged the layout of r13. The release layout of run r19 (commit ``8766fe4``) has the metal fill
stage in the flow and a slightly different placement, so both were repeated on it, each with its own ``--out``
and the build of r19::

    signoff run signoff/ambleside_fec.toml --only drc -D decks=signoff/ambleside_fec.density.toml -j 4
    signoff run signoff/ambleside_fec.toml --only power,ir -D feed_points=signoff/ambleside_fec.power_ends.toml -j 2

The density run took 31 minutes (1,876 s in the check, 473 s of it in the density deck). The main and the extra
rules found nothing, every window rule passed, and only the two whole-die minimums that r15 left open failed:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1876 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table:: Global density of the release layout, from the density deck's report (%)
   :header-rows: 1

   * - Layer
     - Kit's bounds
     - r13 layout with fill (r15)
     - Release layout (r20)
   * - Activ
     - 35 to 55
     - 32.50
     - 32.50
   * - GatPoly
     - at least 15
     - 23.67
     - 23.67
   * - Metal1
     - 35 to 60
     - 40.49
     - 40.45
   * - Metal2
     - 35 to 60
     - 36.57
     - 36.36
   * - Metal3
     - 35 to 60
     - 36.19
     - 35.82
   * - Metal4
     - 35 to 60
     - 42.61
     - 42.75
   * - Metal5
     - 35 to 60
     - 45.28
     - 45.86
   * - TopMetal1
     - 25 to 70
     - 44.89
     - 44.89
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00

Metal3 is 0.82 points above its minimum and the lowest Metal2 window of r15 was 0.42 points above 25%, so the fill
has little margin on those two layers. A smaller keep-out on them would add some. The density deck stays out of
the default deck settings, as r15 gives the reasons.

The drop with the straps fed at their ends only (311 s, the same 28.6 mW as r19):

.. code-block:: text

   drop/VDD 0.21608 % (at most 3), 2.59 mV at clkbuf_8_10_0_clk_root12067 (1211.76, 809.427)
   drop/VSS 0.19817 % (at most 3), 2.38 mV at _34243_ (984, 736.806)

.. list-table::
   :header-rows: 1

   * - Feed
     - r13 layout (r13, r16)
     - Release layout (r19, r20)
   * - TopMetal2 grid, 75.6 um, VDD / VSS
     - 0.066% / 0.060%
     - 0.067% / 0.058%
   * - Strap ends only, VDD / VSS
     - 0.207% / 0.206%
     - 0.216% / 0.198%

The feed points themselves are unchanged, since the straps did not move, and the committed files equal those
written from the release layout.
