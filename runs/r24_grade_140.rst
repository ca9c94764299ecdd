r24: the 140 MHz grade's first layout
=====================================

The grade was built from the same sources as the 120 MHz macro with the functional period set to 7.142 ns
(``make GRADE=140 gds views`` at commit ``ee453b0``, 8 threads). Synthesis, placement, the tree, repair and
routing all worked to the shorter period, and no script changed besides the period and the pins. The layout met
timing at the first attempt, in the sign-off and with the fill counted, so the closure work that the grade had
been expected to need was not started.

Synthesis at 7.142 ns gave 36,636 cells by its own count, against 38,162 for the same RTL at 8.333 ns, and
estimated that the clock was missed by 0.02 ns on the chain from the edge read registers into the lanes' minimum
search. After placement, with ideal clocks, the worst paths were the history macro's reads:

.. code-block:: text

   wns_ns -0.416
   -0.416 u_history_mem.u_history.g_512.u_macro u_history_mem.hist_rdata[33]$_DFF_P_

These are the paths that the SRAMs' early clock branch adds about 0.8 ns to, and the 120 MHz placement shows the
same path at +0.780 ns, which is 1.196 ns more. From the tree on they were no longer the worst. Global routing
ended with no gcell edge over capacity after two extra iterations (24 edges over after the first), at the same
tightest area as the 120 MHz layout, (43, 1080) um at 107% of what detailed routing can fill. The detailed router
and the antenna check left no violation, with 3.52 m of wire against 3.48 m.

Pins
----

The first build placed its pins with the router's pin placer, as the 120 MHz floorplan does. The placer follows
the netlist, and the grade's netlist differs, so 219 of the 222 signal pins came out at other places than on the
120 MHz macro and ``flow/check_views.py --footprint`` failed:

.. code-block:: text

   views: FAIL 219 pins differ from build/views/ambleside_fec.lef in direction, use, layer or shape, first bist_addr[0]

The grade's floorplan now copies every signal pin, with its layer, shape and placement status, from the 120 MHz
floorplan (``copy_pins`` in ``flow/common.tcl``). The PINS sections of the two final DEFs are then the same, and
the sign-off's ``frozen`` check holds pins, pin order and outline to the 120 MHz final DEF.

Paths of the two families
-------------------------

Two families had been expected to set the grade: the scheduler's lane controls into the 32 lanes
(``lane_block`` to ``edge_out`` through the R' selection of stage S6), and the shift network's stages and buses.
They were read on each final layout at the slow corner with the hand-off parasitics, which count the metal fill,
by ``report_checks`` from the family's registers to the lanes' data pins.

.. list-table:: Worst setup slack of each family, slow corner, fill counted (ns)
   :header-rows: 1

   * - Family
     - 120 MHz
     - 140 MHz
     - Worst path at 140 MHz
   * - Lane controls
     - +1.194
     - +0.407
     - ``u_scheduler.lane_block[1]`` to ``u_lane[10].u_node.edge_out[1]``
   * - Shift network to the lanes
     - +1.207
     - +0.320
     - ``u_shift.fine[177]`` to ``u_lane[22].u_node.min2[4]``
   * - Into the shift network
     - +1.329
     - +0.677
     - ``u_shift.fine_rotation[2]`` to ``u_shift.fine[16]``
   * - Every path
     - +1.194
     - +0.226
     - ``u_edge_mem.rdata[108]`` to ``u_lane[18].u_node.min_index[2]``

The period is 1.191 ns shorter, but the families lost only 0.79 to 0.89 ns, because repair and synthesis worked
to the shorter period. The worst path of the grade is the edge read register into a lane's minimum search, the
path that synthesis had named. ``make shift_path`` gives the shift network's worst path 22.9% of its delay in
wires (1.381 of 6.035 ns), and the longest bus 68.2%, close to the 120 MHz figures of 25.4% and 66.2% (r19).
Nothing in these paths called for a change of placement or buffering, so none was tried.

Sign-off of the grade
---------------------

``signoff run signoff/ambleside_fec_140.toml -j 7`` on this build:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       3 of 3 items passed
   figures: period_ns=7.142 setup_slack_ns=0.22849 hold_slack_ns=0.079881

.. list-table:: Slack of the grade (ns)
   :header-rows: 1

   * - Figure
     - Sign-off (fill left out)
     - ``make path_report`` (fill counted)
   * - Setup, functional, slow
     - +0.355
     - +0.226
   * - Setup, scan shift, slow
     - +0.228
     -
   * - Hold, fast
     - +0.080
     - +0.093

Every other check of the full run passed as well, DRC (36 min) and LVS included, and the run failed only on its
record, since ``runs/signoff.csv`` had no row for the grade yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ambleside_fec_140: run once with --record, and commit it
   figures: bench_latency_cycles=12160 bench_codeword_cycles=12288 synth_cells=36628 die_area_um2=2.7e+06
            cell_area_um2=7.3298e+05 wire_length_um=3.5196e+06 power_mw=33.132 period_ns=7.142 decoded_mbps=5.834
   SIGNOFF FAIL ambleside_fec_140 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The shift mode's worst path is the reset's 4.0 ns bound, which in test reaches every flop directly. The other
project checks passed on the grade too: the floorplan and scan check (lane group 2 at 328 of its 362 um), the
clock report (register skew 0.130 ns slow), the scan shift simulation on the final netlist and the lane report.

During this run the grade's layout was built again under it, because an edited comment in
``constraints/reset.sdc`` changed the stamps of every stage. The rebuild gave the same final DEF as the clean build of
r25 (SHA-256 ``5ed394fa…``), but the run is not a clean record. The recorded runs are r25 and r26.
