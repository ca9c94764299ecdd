Ambleside-FEC implementation notes
==================================

Ambleside-FEC is hardened flat on IHP SG13G2, with its eight SRAMs in four corner stacks and about 45,000 placed
cells in the cross between them. The outline was frozen with the RTL at commit ``e3c74d7`` at 46% utilization,
and the layout signed off in run r13 at commit ``41c927b``. On the way there we met the classes of violation
below and fixed each in the floorplan, the flow or the RTL. The final figures that follow are those of the layout
of run r13, which the flow rebuilt with the same cells, area and clock tree at commit ``a18a94d``.


Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 14 34 40 12

   * - Violation
     - Cause
     - Fix
     - Run
   * - Long paths after the first placement
     - The history read register drove about 0.15 pF of wire to the band's west end, into the eight-slot sums of
       the estimator and the timing tracker (about 35 levels). These were the worst paths, at +0.429 ns with
       ideal clocks.
     - A pipeline stage in both sums.
     - r02
   * - Hold into the SRAMs
     - The macros need about 1.0 ns of input hold at the slow corner and 0.4 ns at the fast one, three times a
       flop's clock to output. With ideal clocks the SRAM inputs missed hold by up to 0.681 ns.
     - The SRAM clock pins hang on a shorter branch of the tree that reaches them about 0.8 ns early at the slow
       corner (design review R2), and hold repair takes the rest. The pins led by 0.787 to 0.836 ns in r07.
     - r02, r07
   * - Channel overflow
     - The first global route left 1,200 gcell edges over capacity. The mouths of the 36 um read channels ran at
       about 1.7 times their horizontal capacity, and the strips along the die's side edges were short too.
     - Read channels widened to 60 and then 80 um (794, then 118 edges), a 40.32 um gap kept free of cells
       between each stack and the side edge (27 edges), and lower routing reserves with soft blockages at the
       channel mouths (0 edges). The tree's root buffer is placed by hand, because its first branch had drifted
       258 um from the centre.
     - r03 to r06
   * - Hold on extracted wires
     - Hold at the fast corner fell to +0.022 ns once the routed wires were extracted.
     - A second hold repair on the extracted wires, back to +0.101 ns.
     - r07
   * - The corridor
     - With lane m at edge bits 6m to 6m+5, lanes 16 to 23 had no edge macro in their stack and took 64 bits
       each way from the other stacks, through the corridor that carries the shift network (design review R9).
     - Bits 0 to 47 of each edge macro serve its own stack's lanes and bits 48 to 63 of all three serve
       lanes 16 to 23, registered once where they enter the corridor. ``make corridor`` then found 4 of 1,810
       edge-memory nets with pins on both sides of the corridor (the clock, two BIST read-back bits and a buffer).
     - r08
   * - Reset crossing
     - The sign-off's crossings check found 165 flops clocked by ``clk`` with ``rst_n`` at their clear pins and
       no synchronizer between: the BIST port, the ``bist_en`` delay line and the SRAM banks' read flags.
     - A second two-flop synchronizer, not held by ``bist_en``, for the logic that must run during BIST, and the
       reset listed as a reset crossing in functional mode (commit ``e3c74d7``).
     - r09
   * - Port buffers
     - The sign-off's electrical check found 103 outputs driven straight from logic, and after the second
       synchronizer two inputs (``bist_men`` and ``rst_n``) that met logic with no buffer.
     - A buffer on every output port (r07) and then on every input port as well (r10).
     - r07, r10
   * - Channel mouths
     - Small placement changes left one or two gcell edges over capacity where channel traffic turns into the
       corridor, mostly at the north-east corner of ``u_post2``. The mouths' soft blockages stopped at the inner
       macro's edge, so lane cells were packed against that corner.
     - The mouth blockage went from 40 to 60 um (r09), Metal2's routing reserve from 0.45 to 0.35 (r09) and to
       0.30 (r10), and each mouth's blockage gained a part 20 um into the band and 20 um back over the inner
       macro's corner (r12, commit ``6a88db3``).
     - r09, r10, r12
   * - Net split at a via junction
     - The sign-off's extraction split one net (``net8369``, a chain of repair buffers) into two pieces at a point
       where four Metal2 wire ends and a Via1 meet, and the parasitics check failed. LVS passed on the same
       layout.
     - The ECO stage routes again every net with four or more wire ends of one layer at a via, found on the filled
       layout by ``flow/junction_nets.py``, and the GDS step fails if the final DEF still has one (commit
       ``41c927b``).
     - r13

.. Rows for the lane-group placement and the clock gates' test enable go here.

The trial sign-off of run r13 also failed a gate-level simulation, which was a testbench fault: the testbench's
front end took a strobe from the registers' state before reset as a phase correction.


Timing
------

The sign-off command times every mode at three corners on its own extraction. Its figures for the layout of run
r13 are below. A slack-only sign-off run on the same layout rebuilt at commit ``a18a94d``
(``signoff run --only slack``) gave the same worst setup, shift and hold figures.

.. list-table:: Sign-off slack, run r13 (commit ``41c927b``)
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Slack (ns)
     - Worst path
   * - Setup, functional mode, slow corner
     - +0.809
     - ``u_shift.fine[9]$_DFF_P_`` to ``u_lane[1].u_node.min2[2]$_DFFE_PP_``
   * - Setup, functional mode, typical and fast corners
     - +2.448, +2.944
     -
   * - Recovery, scan shift, slow corner
     - +0.349
     - ``rst_n`` to an output register's clear (4.0 ns bound)
   * - Hold, fast and slow corners
     - +0.077, +0.248
     -

The sign-off reports only the five worst paths of each group, so ``make path_report`` gives the worst path of
each kind from the final database. It runs one session for each corner with only that corner's libraries, as
the views do, on the corner's hand-off SPEF, which is extracted with the sign-off's capacitance scaling (1.12 at
the slow corner, 0.88 at the fast). The constraints are those of the functional mode. Setup is taken at the slow
corner and hold at the fast one.

.. Release run: replace both tables with the output of make path_report on the release build, and its run.

.. list-table:: Worst setup path of each group, slow corner, functional mode (``make path_report``, layout of run r13)
   :header-rows: 1
   :widths: 16 34 38 12

   * - Group
     - Start
     - End
     - Slack (ns)
   * - Register to register
     - ``u_shift.fine[9]$_DFF_P_``
     - ``u_lane[1].u_node.min2[2]$_DFFE_PP_``
     - +0.700
   * - Input to register
     - ``scan_in[1]``
     - ``u_history_mem.hist_rdata[32]$_DFF_P_``
     - +3.320
   * - Register to output
     - ``u_edge_mem.bist_rdata[165]$_DFFE_PP_``
     - ``scan_out[6]``
     - +2.061
   * - Into the SRAMs
     - ``u_bist.address[1]$_DFF_PP0_``
     - ``u_edge_mem.u_edge1.g_256.u_macro/A_BIST_ADDR[1]``
     - +1.912
   * - Out of the SRAMs
     - ``u_history_mem.u_history.g_512.u_macro/A_DOUT[59]``
     - ``u_history_mem.hist_rdata[59]$_DFF_P_``
     - +1.642
   * - Reset release (recovery)
     - ``rst_n``
     - ``u_reset_sync.test_stage2$_DFF_PN0_``
     - +1.616

.. list-table:: Worst hold path of each group, fast corner, functional mode (``make path_report``, layout of run r13)
   :header-rows: 1
   :widths: 16 34 38 12

   * - Group
     - Start
     - End
     - Slack (ns)
   * - Register to register
     - ``u_edge_mem.rdata[84]$_DFFE_PP_``
     - ``u_lane[14].u_node.p_sign_store[3]$_DFFE_PP_``
     - +0.110
   * - Input to register
     - ``s_axis_tdata[1]``
     - ``u_ingest.beat_data[1]$_DFF_PP0_``
     - +0.112
   * - Register to output
     - ``u_bist.write_data[50]$_DFF_PP0_``
     - ``scan_out[3]``
     - +0.124
   * - Into the SRAMs
     - ``u_lane[6].u_node.posterior_out[0]$_DFFE_PP_``
     - ``u_posterior_mem.u_post0.g_64.u_macro/A_DIN[48]``
     - +0.084
   * - Out of the SRAMs
     - ``u_posterior_mem.u_post2.g_64.u_macro/A_DOUT[49]``
     - ``u_posterior_mem.rdata[177]$_DFFE_PP_``
     - +1.515
   * - Reset release (removal)
     - ``u_reset_sync.test_stage2$_DFF_PN0_``
     - ``u_bist.write_data[2]$_DFF_PP0_``
     - +0.262

The worst setup path of the block runs through the shift network. It leaves the second shift stage and ends in
lane 1's second-minimum register, so it holds the subtraction Q = P − R and the running minima of stage S5. The
project's extraction gives it 0.700 ns of slack, and the sign-off 0.809 ns on the same path, because the
sign-off's extraction makes its data path 0.11 ns shorter (6.809 against 6.921 ns). The tables above are
therefore a little pessimistic on setup. The worst hold path goes into a posterior macro's data input, with
+0.084 ns here against +0.077 ns in the sign-off. The scan-shift mode is not in these tables, and its sign-off
figure is given above.


Shift network wires
-------------------

The shift network's buses bend around the macros, so the specification singles out the worst path through it
and its wire share. A wire adds delay in two ways. Its RC delay shows in the timing report on the load pins, and
its capacitance slows the driving cell, which shows in the cell's own delay. Counting only the load-pin rows
gives under 0.1% for this path, which understates the wires. ``make shift_path`` therefore times each path twice
at the slow corner in the functional mode, once with the slow view's SPEF and once in a session that reads no
parasitics at all, where every net loads its driver with pin capacitance alone. The second session reports the
same pins on the same edges, and the target fails if any net on the path shows wire capacitance in it. The wire
share is the difference of the two data delays, from the startpoint's clock pin to the endpoint.

We take two paths. One is the worst setup path through the shift network. The other is the longest bus, from the
posterior read registers of the stack farthest from the shift network's registers (``u_post0``, 740 um from their
centre) into the first shift stage, whose worst path runs from ``u_posterior_mem.rdata[14]`` to
``u_shift.coarse[14]``.

.. Release run: replace this table with the output of make shift_path on the release build, and its run.

.. list-table:: Wire share at the slow corner (``make shift_path``, layout of run r13)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Worst path through the shift network
     - Longest bus, ``u_post0`` to the first stage
   * - Slack with wires, pin capacitance only
     - +0.700 ns, +2.212 ns
     - +4.598 ns, +6.533 ns
   * - Data delay with wires
     - 6.921 ns
     - 3.020 ns
   * - Data delay with pin capacitance only
     - 5.475 ns
     - 1.106 ns
   * - Wire share
     - 1.446 ns (20.9%)
     - 1.914 ns (63.4%)
   * - Wire RC delay on the load pins
     - 0.004 ns
     - 0.048 ns

On the worst path the wire share is spread over the 34 nets that it drives, each with 1 to 17 fF of wire. On the
bus it sits in two long nets. The read register drives 0.103 pF and a repair buffer (``sg13g2_buf_1``) 0.156 pF with a slew near 1 ns,
which the 4.6 ns of slack allows. Measured against the sign-off's own delay of the worst path (6.809 ns), the
share of that path is 1.334 ns (19.6%).


Clock tree
----------

``make clock_report`` measures the tree on the final layout with the flow's nominal extraction, at both corners.
The register figures cover all 5,997 registers and the SRAM lead all 16 SRAM clock pins.

.. Release run: replace this table with the output of make clock_report on the release build, and its run.

.. list-table:: Clock tree (``make clock_report``, layout of run r13)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - Insertion delay to the registers, mean
     - 1.564 ns
     - 0.685 ns
   * - Insertion delay to the registers, range
     - 1.501 to 1.606 ns
     - 0.654 to 0.717 ns
   * - Register skew
     - 0.105 ns
     - 0.064 ns
   * - SRAM clock pins ahead of the registers' mean
     - 0.791 to 0.821 ns
     - 0.330 to 0.361 ns
   * - Skew over the SRAM clock pins
     - 0.029 ns
     - 0.031 ns

The root buffer sits 3.6 um from the die's centre. The sign-off measured a register clock latency of 1.674 ns, a
skew of 0.110 ns and a clock slew of 67 ps on the same layout (run r13).


Utilization and density
-----------------------

Utilization counts the standard cells, fill left out, and the macros over the core. It was 46.0% at the
floorplan and grew to 51.9% with the clock tree, scan, port buffers and timing repair. For density we split the
core as the specification's Floorplan section does. The corridor runs between the west and east stacks over the
core's height, from the inner edge of the west macros to that of the east macros. The band runs between the inner
macros of each side, west and east of the corridor, so the two areas share nothing. ``flow/path_report.tcl`` finds
both from the macros' places and counts each cell's area inside a box, cut at its edges.

.. Release run: replace both tables with the output of make path_report on the release build, and its run.

.. list-table:: Utilization (``make path_report``, layout of run r13)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells placed, fill left out
     - 45,295 cells, 732,624 um²
   * - Macros
     - 631,601 um²
   * - Core
     - 2,627,796 um²
   * - Utilization, cells and macros over the core
     - 51.9%

.. list-table:: Standard-cell density (``make path_report``, layout of run r13)
   :header-rows: 1
   :widths: 28 20 20 16 16

   * - Area
     - x (um)
     - y (um)
     - Cells (um²)
     - Density
   * - Band, west of the corridor
     - 10.1 to 834.9
     - 347.0 to 1,071.2
     - 223,883
     - 37.5%
   * - Band, east of the corridor
     - 1,171.5 to 1,996.3
     - 274.5 to 1,071.2
     - 271,018
     - 41.2%
   * - Corridor
     - 834.9 to 1,171.5
     - 11.3 to 1,334.3
     - 182,812
     - 41.0%
   * - Core less the macros
     - 10.1 to 1,996.3
     - 11.3 to 1,334.3
     - 732,624
     - 36.7%

Every area stays well below the placer's target density of 60%, which leaves room for the buses that bend
around the macros.


Not checked
-----------

* The kit's density rules. The sign-off's DRC ran the kit's main and extra rules and notes that density was not
  checked.
* The inside of the SRAM macros, which are the kit's black boxes in DRC and LVS.
* Crosstalk. The project's timing counts coupling capacitance as capacitance to ground and computes no crosstalk
  delay or noise.
* Glitch power, dynamic IR drop and electromigration.
* Scan-shift timing at the chip level. Only the functional mode is in the path tables above, and the chip must
  time scan shift flat from the netlist and the SPEF.
* The project's extraction differs from the sign-off's. On the worst setup path it gives 0.11 ns less slack,
  and the path tables and wire share here rest on it.
* In the session without parasitics the clock tree also loses its wires, so the launch clock arrives earlier and
  with a sharper edge. The data delays compare well, since each counts from the startpoint's clock pin, but the
  slack without wires moves with the clock too and is not a wire share.
* The static IR drop holds only for the chip feeding the TopMetal1 straps every 75.6 um, as the integration
  notes assume.
