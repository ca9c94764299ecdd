r29: the crosstalk bound on both grades
=======================================

``make crosstalk`` (commit ``5d0fd68``) times the final layout on the hand-off SPEF with every coupling
capacitance counted twice for setup at the slow corner and not at all for hold at the fast corner, in both modes,
and bounds the glitch of every coupled net against 20% of the supply. The implementation notes' Crosstalk section
gives the method and the measurement of the coupling factor. All runs here used 4 threads, in a build folder that
started as a copy of the release 1.1 build of both grades.

On the layouts of release 1.1 both grades missed the setup bound, the 120 MHz macro on 16 endpoints and the grade
on 551 in the functional mode and 489 in the scan shift mode:

.. code-block:: text

   func   slow    setup  x2        +1.194   -0.493  16       u_scheduler.lane_load$_DFF_PP0_/Q          u_lane[2].u_node.posterior_out[2]$_DFFE_PP_/D
   func   slow    setup  x2        +0.226   -1.299  551      u_posterior_mem.read_done[3]$_DFF_PP0_/Q   u_posterior_mem.rdata[222]$_DFFE_PP_/D
   shift  slow    setup  x2        +0.198   -0.303  489      rst_n                                      u_output.m_axis_tdata[17]$_DFFE_PP0P_/RESET_B

The failing paths ran through long nets driven by cells of the smallest size, where 60 to 80% of the load is
coupling: the ``read_done`` select trees of the posterior read registers, ``lane_block`` and ``lane_load`` into the
lanes, the shift network's outputs and the reset from ``rst_n``. Of the grade's 551 failing ends, 268 started at
``lane_block`` and 123 at ``u_shift.fine``.

Attempts
--------

1. Setup repaired after detailed routing on the slow extraction read back with the couplings doubled
   (``flow/crosstalk_repair.tcl``, then with 0.15 ns kept for the fill). The grade went to -0.202 ns (95 ends) in
   the functional mode and -0.095 ns (356 ends) in the scan shift mode. The repair sized 200 cells and stopped at
   -0.09 ns in its own view. It took its buffers back as not worth their area, and the AOI cells at the start of
   the worst runs (``sg13g2_a221oi_1``) have no larger size.
2. In addition, ``repair_design -max_wire_length 300`` at global routing. It put 5,174 buffers into 2,947 nets and
   made both parts worse: -0.520 ns (356 ends), and 9,016 nets over the glitch margin against 4,917. Dropped.
3. Strong drivers on long runs at global routing (``flow/global_route.tcl``) with the repair of attempt 1. The
   first setting, nets over 200 um between their pins with less than a quarter of the period in slack, passed the
   grade by +0.005 ns but left the 120 MHz macro at -0.094 ns, 0.25 ns below the repair's own view after routing
   (+0.16 ns), which has no fill. With a load over 40 fF, 35% of the period and 0.3 ns kept for the fill, the
   macro missed by 0.009 ns. With 30 fF and half the period the macro passed and the grade missed by 0.100 ns on
   weak repeaters at the start of long runs. The repairs after the new drivers see no coupling and had sized many
   cells down (1,284 in the grade's global-route repair of the first setting), so the new drivers are now kept
   from them, which gave the result below (commits ``fea78cb`` and ``779200f``).

.. list-table:: Crosstalk bound (ns; ``make crosstalk``)
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.1
     - 120 MHz, r29
     - 140 MHz, 1.1
     - 140 MHz, r29
   * - Setup, functional, slow, x2 (nominal)
     - -0.493 (+1.194)
     - +0.623 (+1.398)
     - -1.299 (+0.226)
     - +0.030 (+0.508)
   * - Setup, scan shift, slow, x2 (nominal)
     - +0.110 (+0.442)
     - +0.106 (+0.394)
     - -0.303 (+0.198)
     - +0.058 (+0.418)
   * - Hold, fast, x0 (nominal)
     - +0.041 (+0.094)
     - +0.036 (+0.088)
     - +0.033 (+0.093)
     - +0.031 (+0.089)
   * - Nets over the glitch margin, slow / fast
     - 4,659 / 3,503
     - 4,745 / 3,489
     - 4,937 / 3,757
     - 5,005 / 3,729
   * - Standard cells placed, area (um²)
     - 45,370, 733,007
     - 46,203, 770,997
     - 45,781, 732,981
     - 46,271, 773,978

``make path_report`` passes on both new layouts (+1.398 and +0.508 ns setup, +0.088 and +0.089 ns hold), global
routing ends with no edge over capacity, and detailed routing, the antenna check and ``make views`` pass. The
grade's margin under the bound, +0.030 ns, is thin.

The glitch bound fails on both grades before and after, and the fix hardly moves it, since it strengthens only
nets short of setup slack. The worst victims are long nets behind ``sg13g2_sdfrbpq_1``, ``sg13g2_buf_1``,
``sg13g2_inv_1`` and ``sg13g2_a221oi_1`` cells (1,242, 797, 586 and 162 of the 120 MHz macro's 4,745), such as
``u_posterior_mem.rdata[127]`` at 0.670 V with its neighbours ``rdata[101]``, ``rdata[110]`` and ``rdata[126]``. The
bound lets every neighbour switch the same way at once. With the strongest aggressor alone, 186 nets (120 MHz) and
177 (140 MHz) stay over 20% of the supply, with the three strongest and a margin of 40% only 47 and 41, and with
every aggressor and a margin of 40%, 694 and 778. The cells' own static margin is at least 40% of the supply: a DC
sweep of one input of ``sg13g2_inv_1``, ``sg13g2_nand4_1`` and ``sg13g2_nor4_1`` with the kit's transistor models
(ngspice, slow models at 125 C and 1.08 V, fast at -40 C and 1.32 V) put the unity-gain points at 0.460 to 0.492 V
and 0.594 to 0.627 V at the slow corner, and 0.538 to 0.616 V and 0.728 to 0.795 V at the fast corner. What
limits it is the number of weakly driven, strongly coupled nets; closing the bound as it stands would take
stronger drivers or wider spacing on several thousand nets, or a finer estimate with timing windows beside it.

With the spares and the reset distribution
------------------------------------------

The branch above was merged with the spare cells of r28, and both grades were rebuilt at 6 threads. The 120 MHz
macro then met the timing of the bound (+0.676 ns functional, +0.229 ns shift, hold +0.023 ns), but 86 of its
4,719 nets over the glitch margin drove asynchronous reset pins. Every one of them was a net of the reset
distribution behind ``sg13g2_buf_1`` or ``sg13g2_inv_1``, such as ``net468`` (213 fF, 65% coupled, 0.474 V). A
glitch there clears registers at any time of the cycle, so the distribution was attacked at its cause, in
``flow/global_route.tcl`` before the first global routing:

1. Every buffer and inverter between the reset's source and the ``RESET_B`` pins made ``sg13g2_buf_16`` or
   ``sg13g2_inv_16`` (1,515 cells) and kept from the later repairs, and all 1,308 nets into the pins routed at
   twice the spacing. The grade met the bound's timing (+0.313 ns functional, +0.100 ns shift) with two nets left
   into reset pins over the margin, a spare flop's tie net at 0.237 V and a reset net at 0.221 V. The 120 MHz
   macro failed global routing, one edge over capacity by one track after the incremental repair.
2. Only nets spanning more than 100 um spaced (246 and 255). The 120 MHz macro now failed at the first global
   routing, one edge over by two tracks at the mouth of the north-west read channel, (813.6, 1137.6) um, and
   still did after the three spaced nets crossing that edge gave up their spacing. Placement there had filled
   with the larger cells (utilization 56.8% against 53.4%).
3. Strong cells only where a net drives other buffers of the distribution or spans more than 50 um, and
   ``sg13g2_buf_4`` or ``sg13g2_inv_4`` on the shorter nets into the pins. Both grades routed. The 120 MHz macro
   met the bound's timing, with none of its nets into a reset pin over the margin, but the grade's scan-shift
   reset paths missed by 0.109 ns (268 endpoints).
4. ``sg13g2_buf_8`` and ``sg13g2_inv_8`` as the medium size, strong cells on every net that drives other
   buffers. The grade's shift paths passed (+0.035 ns), but the 120 MHz macro lost 0.011 ns on one BIST data path
   (``u_bist.write_data[35]`` to ``u_edge0``'s ``A_BIST_DIN[35]``), behind ``sg13g2_inv_1`` repeaters on a 0.37 pF
   run. The repair after routing had left it, since its slack there, without fill, lay above the 0.3 ns kept.
   Keeping 0.45 ns changed nothing on that path, and the grade's shift paths moved to -0.132 ns.
5. Before the repair after routing, every buffer and inverter on a path within 0.45 ns of the bound takes the
   next size up (187 cells at 120 MHz, 627 at 140 MHz). The 120 MHz macro met every timing of the bound
   (+0.958 ns functional, +0.181 ns shift, hold +0.024 ns), and the grade met the functional setup (+0.171 ns)
   and hold (+0.011 ns) but missed the shift reset paths by 0.131 ns (214 endpoints).

The grade's shift-mode reset path runs from ``rst_n`` through the scan bypass multiplexer and ten
``sg13g2_buf_16`` stages, each with a fanout of two to five, to the registers (3.932 ns against 3.801 ns required
with couplings doubled). The stages are as strong as the library allows, so only a shallower distribution can
help. Rebuilding it with the electrical repair, after removing its 1,223 buffers in a scratch session on the
grade's tree database, gave a chain of ``sg13g2_buf_2`` cells and -0.59 ns at placement, so that was dropped. The
miss stands in ``tb/pending`` with the glitch bound. The layout that the release carries is that of attempt 5,
rebuilt and signed off at 8 threads in run r31, whose figures the README gives.

Seen to fail
------------

On the r29 layout of the 120 MHz macro, ``make GRADE=120 crosstalk CLOCK_PERIOD=7.5`` failed (make exit 2) on the
timing part:

.. code-block:: text

   crosstalk: FAIL
     setup slack -0.210 ns in func mode at the slow corner, 5 endpoints

With ``CROSSTALK_FLAGS="--margin 1.0"``, which replaces the noise margin for a test, the same layout passed
(``crosstalk: pass``, exit 0), so the pass path works. With the real margin it fails on the glitch part on both
grades, as above.

Output paths
------------

Read at the slow corner in the functional mode on the release 1.1 layouts with the hand-off parasitics, the latest
output leaves 3.540 ns after the clock edge at 140 MHz (``m_axis_tdata``) and 3.412 ns at 120 MHz (``scan_out``),
0.128 ns later. The output registers of ``m_axis_tdata`` sit behind the output clock gate, whose branch reaches
them at 1.907 ns on average against 1.804 ns (+0.10 ns), and a few registers stand farther from their port buffers
(``m_axis_tdata[12]`` drives 0.147 pF against 0.085 pF, and its clock to output grows by 0.28 ns). From register to
port the paths take 0.32 ns against 0.38 ns on average. The slack at the ports stays over 1.36 ns.

Not run or not checked
----------------------

The sign-off command was not run on the r29 layouts, so DRC, LVS, the ``frozen`` check, equivalence and the
sign-off's own timing are unchecked for them, as are the scan shift simulation and the project's other checks.
The capture clock takes the same coupling factor as the data. No timing windows or switching directions narrow
the bound. The glitch margin is the Liberty's slew threshold, and the transfer curves above cover three cells
with one input switching, not every receiver.
