e06: the last noise victims spaced by metal alone
================================================

Release 1.4's noise analysis left two victims in each grade, runs behind size-16 drivers and tie nets into SRAM
pins, and no larger driver exists for the first kind. Release 1.4's base layers are on masks, so any fix now has
to be metal-only. We tried spacing first in the base flow, where it is cheap to judge, and then as a step of the
ECO on the released bases.

Base flow, setting ``noise_victim_spacing``
-------------------------------------------

With ``noise_victim_spacing noise_spacing`` (an uncommitted edit; the committed setting is off), the routing
stage's last noise pass gives a size-16 run over the share the rule ``{-spacing {Metal2:Metal5 *2}}`` and routes it
again. Both grades were built from nothing at 4 threads (commit ``4e95a0c`` plus the edit) and judged by ``make
crosstalk``.

.. code-block:: text

   noise victims: 7481 nets judged, 154 repeaters sized up, 11 registers buffered, 0 size-16 runs split, 10 size-16 runs spaced
   noise victims: 7469 nets judged, 47 repeaters sized up, 1 registers buffered, 0 size-16 runs split, 23 size-16 runs spaced

Every data victim behind a driver went. The tie nets into SRAM pins stayed, since the pass judges no tie cell:
net10521 (``A_BIST_BM[5]`` of ``u_post3``) with 0.322 V against 0.216 V at 120 MHz, and net10916 (``A_BM[56]`` of
``u_post2``) with 0.227 V in the grade. The setting stays off because the bases are frozen, and is there for a
re-spin of the base layers.

ECO step on the released bases
-------------------------------

``eco/stage/noise_spacing.tcl`` runs after the ``phase_limit`` step and changes no cell. Its first version judged
nets with 10 fF of coupling or more after taking the fill off, spaced them in one round and widened the trunk
tapers afterwards. Spacing 46 nets at 120 MHz took each under 0.67 of its curve but moved three neighbours over
the share, which led to rounds. An independent reading of that version (design review D1 to D14) then found:

* the block-wide refill took Metal2 in the window (800, 400) to (1600, 1200) from 25.017% to 24.927%, under the
  kit's 25% (``M2Fil.h``), and the grade's window stood at 24.151% already in release 1.4;
* nets of 6.5 to 9.8 fF stood at up to 1.07 of their curves under the step's own reading;
* ``make eco-nets`` passed a trunk piece narrowed by an added ``TAPER`` and trusted the step's list.

The released version judges every net from 1 fF, widens the tapers first, and takes the fill off for each round's
routing and puts it back before the next judgement, since the refill alone had taken ``_04502_`` from under the
share to 1.002. After the step, ``eco/stage/metal_windows.py`` measures each 800 um window of the GDS, equal to
the kit's deck on the layouts of releases 1.5 and 1.6, and ``metal_mend.tcl`` fills each Metal2 window under
25.3% again at 0.45 um spacing. ``make eco-density`` judges every window of Metal1 to Metal5.

.. list-table:: ECO layouts of commit ``e5c0ff4`` against release 1.5's (e04)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Nets spaced (rounds)
     - 67 (64 + 3)
     - 72 (70 + 2)
   * - Left at 0.95 of the curve or more, step's reading
     - 1, ``u_lane[2].u_node.posterior_out[3]`` at 0.959
     - none
   * - Noise victims (``make crosstalk``)
     - none (release 1.5: 2 at slow, 2 at fast)
     - none (2 and 2)
   * - Crosstalk bound: setup func, setup shift, hold
     - +0.674, **-0.001**, +0.060 ns (+0.680, +0.007, +0.061)
     - +0.229, +0.180, +0.042 ns (+0.231, +0.182, +0.036)
   * - Taper pieces widened
     - 132 of 153, on 93 nets
     - 122 of 137, on 85 nets
   * - Metal2 window (800, 400) to (1600, 1200), before and after mending
     - 24.951% and 31.081%
     - 24.062% and 29.968%
   * - Lowest window of any metal after mending
     - Metal3, 26.483%
     - Metal3, 26.055%
   * - ``make eco-nets``
     - 20 nets of the change, 67 spaced, 85 clock nets widened only, no other net moved
     - 20, 72, 78, none
   * - Masks changed against release 1.4
     - 9: Metal1 to Metal5, Via1 to Via4
     - 9

The shift-mode recovery from ``rst_n`` under doubled coupling ends 1 ps short at 120 MHz, on
``u_timing.word_error[2]`` and ``[4]``. Its path delay is the same as in release 1.5 to the picosecond (1.776 ns), and
the input delay that anchors it, the clock's mean arrival under doubled coupling, is 2.023 ns against 2.015 ns.
Built without the mending, with the mending kept 0.6 um from wires, and without the taper widening, the same
layout ended at -0.000 ns each time, so neither the fill nor the tapers is the cause; the spaced routes move it. A
trial that routed the reset distribution's 168 trunk nets from ``rst_n`` again at three times the spacing made them
longer, and the bound fell to -0.020 ns on 11 registers (nominal +0.255 ns), so it was not kept. The first version of the step had left +0.004 ns. The bound stands open in ``tb/pending``.

``eco/stage/net_check.py`` was seen to fail with one name taken off the list of spaced nets, with one net's line
taken out of the step's report, and with a Metal5 trunk piece of ``clknet_0_clk`` given ``TAPER``.
``metal_windows.py --check`` fails the first 1.6 layout at 120 MHz (24.927%) and the 140 MHz one (24.033%), and
its figures equal the kit's deck on those two and on release 1.5's 120 MHz layout (25.017%). The ECO stage
checks that the ``phase_limit`` step gives release 1.5's DEF.

Not run here: the kit's DRC and LVS on the ECO layouts, which the sign-off of run e07 does.
