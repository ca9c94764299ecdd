Ambleside-FEC implementation notes
==================================

Ambleside-FEC is hardened flat on IHP SG13G2, with its eight SRAMs in four corner stacks and about 45,000 placed
cells in the cross between them. The outline was frozen with the RTL at commit ``e3c74d7`` at 46% utilization.
The layout first signed off in run r13 at commit ``41c927b``, and the release layout in run r19 at commit
``8766fe4``. On the way we met the classes of violation below and fixed each in the floorplan, the flow or the
RTL. The final figures that follow are those of run r19.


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

   * - Lane groups away from their macros
     - Nothing bound lanes 8k to 8k+7 to ``u_postk``. Lanes 16 to 23 sat 477 um from ``u_post2``'s pin edge,
       pulled toward the shift network and the corridor, and their write bus was 52 mm long.
     - Regions along the pin edges overflowed global routing in every variant, so the placer keeps its choice.
       The specification says so, and the floorplan check holds each group in its own half of the band.
     - r17
   * - Clock root off the centre
     - After the clock gates' test enable moved to ``scan_en``, the tree builder hung its first branching cell
       86.4 um from the die's centre, below the hand-placed root buffer.
     - That cell is moved to the centre too (6.1 um).
     - r18
   * - Corner of ``u_post2``, again
     - The move left one Metal2 edge over capacity in the corridor beside ``u_post2``'s north-east corner.
     - Metal2's global-route reserve from 0.30 to 0.25. A lower reserve over the mouths alone cannot be set,
       because a region adjustment cuts capacity on top of the layer's own.
     - r18
   * - Metal density
     - The block had no metal fill, and every metal failed the kit's density rules (Metal2 to Metal5 below 25% in
       every 800 um window).
     - A metal fill stage after the ECO stage, Metal1 to TopMetal1. Two global rules stay open at the block,
       Activ and TopMetal2, which the chip's fill must make up.
     - r15

The trial sign-off of run r13 also failed a gate-level simulation, which was a testbench fault: the testbench's
front end took a strobe from the registers' state before reset as a phase correction.


Fixed latency
-------------

In run r19 every codeword of every bench run left its first output word exactly 12,160 cycles after its last slot
(the sign-off's ``bench_min_latency_cycles`` and ``bench_max_latency_cycles`` are both 12,160). The sustained run
``workload`` feeds codewords back to back at full rate, some decoded by an early stop after three to five
iterations and some running to the caps of three rounds and 18 iterations, and its longest interval between
first output words is 12,288 cycles, 5.0 Mb/s at 120 MHz and 5.83 Mb/s at 140 MHz. The runs ``caps`` and ``rounds`` do the same at every
cap pair of the design review's R3. The gate-level items of r19 ran the same twelve runs on the synthesized and
the final netlist, from three random starts and from all ones, and all passed.


Timing
------

The sign-off command times every mode at three corners on its own extraction. Its figures for the release layout
are below.

.. list-table:: Sign-off slack, run r19 (commit ``8766fe4``)
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Slack (ns)
     - Worst path
   * - Setup, functional mode, slow corner
     - +1.399
     - ``u_scheduler.lane_block[2]$_DFFE_PP0P_`` to ``u_lane[29].u_node.edge_out[4]$_DFFE_PP_``
   * - Setup, functional mode, typical and fast corners
     - +2.396, +2.897
     -
   * - Recovery, scan shift, slow corner
     - +0.418
     - ``rst_n`` to a scheduler register's clear (4.0 ns bound)
   * - Hold, fast and slow corners
     - +0.091, +0.198
     - ``bist_din[55]`` to ``u_bist.write_data[55]$_DFF_PP0_`` at the fast corner

The sign-off reports only the five worst paths of each group, so ``make path_report`` gives the worst path of
each kind from the final database. It runs one session for each corner with only that corner's libraries, as
the views do, on the corner's hand-off SPEF, which is extracted with the sign-off's capacitance scaling (1.12 at
the slow corner, 0.88 at the fast). The constraints are those of the functional mode. Setup is taken at the slow
corner and hold at the fast one.

.. list-table:: Worst setup path of each group, slow corner, functional mode (``make path_report``, run r19)
   :header-rows: 1
   :widths: 16 34 38 12

   * - Group
     - Start
     - End
     - Slack (ns)
   * - Register to register
     - ``u_scheduler.lane_block[2]$_DFFE_PP0P_``
     - ``u_lane[29].u_node.edge_out[4]$_DFFE_PP_``
     - +1.194
   * - Input to register
     - ``scan_in[1]``
     - ``u_history_mem.hist_rdata[35]$_DFF_P_``
     - +3.265
   * - Register to output
     - ``u_history_mem.hist_rdata[63]$_DFF_P_``
     - ``scan_out[2]``
     - +2.717
   * - Into the SRAMs
     - ``u_bist.write$_DFF_PP0_``
     - ``u_posterior_mem.u_post1.g_64.u_macro/A_BIST_WEN``
     - +2.318
   * - Out of the SRAMs
     - ``u_history_mem.u_history.g_512.u_macro/A_DOUT[31]``
     - ``u_history_mem.hist_rdata[31]$_DFF_P_``
     - +1.650
   * - Reset release (recovery)
     - ``rst_n``
     - ``u_reset_sync.stage1$_DFF_PN0_``
     - +1.483

.. list-table:: Worst hold path of each group, fast corner, functional mode (``make path_report``, run r19)
   :header-rows: 1
   :widths: 16 34 38 12

   * - Group
     - Start
     - End
     - Slack (ns)
   * - Register to register
     - ``u_lane[11].u_node.q_store[2][7]$_DFFE_PP_``
     - ``u_shift.fine[102]$_DFF_P_``
     - +0.109
   * - Input to register
     - ``bist_din[24]``
     - ``u_bist.write_data[24]$_DFF_PP0_``
     - +0.094
   * - Register to output
     - ``u_timing.phase_corr[9]$_DFFE_PP0P_``
     - ``phase_corr[9]``
     - +0.147
   * - Into the SRAMs
     - ``u_lane[7].u_node.posterior_out[4]$_DFFE_PP_``
     - ``u_posterior_mem.u_post0.g_64.u_macro/A_DIN[60]``
     - +0.094
   * - Out of the SRAMs
     - ``u_posterior_mem.u_post1.g_64.u_macro/A_DOUT[44]``
     - ``u_posterior_mem.rdata[108]$_DFFE_PP_``
     - +1.447
   * - Reset release (removal)
     - ``u_reset_sync.test_stage2$_DFF_PN0_``
     - ``u_bist.write_data[5]$_DFF_PP0_``
     - +0.283

The worst setup path of the block runs from the scheduler's block counter to lane 29's edge-message register,
through the selection of R' in stage S6. The path tables count the metal fill, because they read the hand-off
SPEF, which the flow extracts with the fill in place. The sign-off's extraction leaves the fill out (run r15) and
gives the same path +1.399 ns, against +1.194 ns here. The worst hold path goes into a posterior macro's data input
and from a BIST input port, each at +0.094 ns here and +0.091 ns in the sign-off. The scan-shift mode is not in
these tables, and its sign-off figure is given above.

The constraints time the two one-cycle paths of the switch to BIST (specification, Clocks, resets and port
timing): the change of ``A_BIST_EN`` from the mode delay line, by a setup and hold check at each macro's clock
pin, and the clear of the functional enables, from the reset synchronizer through the clear pins of the four
registers that drive ``A_MEN``, by ``A_MEN``'s own setup and hold. ``make path_report`` gives the worst of each,
and fails where either has no path.

.. list-table:: The BIST switch's paths, setup at the slow corner and hold at the fast one (``make path_report``, run r59)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - 120 MHz setup (ns)
     - 120 MHz hold (ns)
     - 140 MHz setup (ns)
     - 140 MHz hold (ns)
   * - ``u_bist.mode_delay1`` or ``mode_delay3`` to ``A_BIST_EN``
     - +3.464
     - +0.403
     - +1.595
     - +0.470
   * - ``u_reset_sync.stage2`` through the enable registers' clear pins to ``A_MEN``
     - +3.395
     - +1.038
     - +2.348
     - +1.008

The worst setup paths end at ``u_posterior_mem.u_post1`` (120 MHz) and ``u_edge_mem.u_edge0`` (140 MHz) for
``A_BIST_EN``, and at ``u_edge_mem.u_edge0``'s ``A_MEN`` for the clear, in both grades; the worst hold paths end at
the history macro and at ``u_posterior_mem.u_post3``.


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

.. list-table:: Wire share at the slow corner (``make shift_path``, run r19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Worst path through the shift network
     - Longest bus, ``u_post0`` to the first stage
   * - Start and end
     - ``u_shift.fine[24]`` to ``u_lane[3].u_node.min_index[2]``
     - ``u_posterior_mem.rdata[21]`` to ``u_shift.coarse[149]``
   * - Slack with wires, pin capacitance only
     - +1.206 ns, +2.866 ns
     - +4.247 ns, +6.554 ns
   * - Data delay with wires
     - 6.435 ns
     - 3.261 ns
   * - Data delay with pin capacitance only
     - 4.800 ns
     - 1.101 ns
   * - Wire share
     - 1.635 ns (25.4%)
     - 2.160 ns (66.2%)
   * - Wire RC delay on the load pins
     - 0.029 ns
     - 0.045 ns

On the worst path the wire share is spread over the many nets that the shift stage's output drives, each with a
few fF of wire, and the RC delay on the load pins is a small part of it. On the bus it sits in a few long nets
from ``u_post0``'s read registers to the centre. Both figures count the metal fill. On the layout of r13,
without fill, the same measurement gave 20.9% and 63.4%.


Crosstalk
---------

About half of the block's wire capacitance is coupling to neighbouring wires (311,741 of 634,662 fF in the slow
view of the 120 MHz layout of release 1.1), so the timing above, which counts every coupling as capacitance to
ground, says nothing of what switching neighbours do. ``make crosstalk`` bounds their effect on timing and
analyses the glitches they cause, on the final layout and the hand-off SPEF, which counts the metal fill.

The timing part runs one session for each mode and corner with that corner's libraries alone, as the views do.
Setup is timed at the slow corner and hold at the fast one. Late timing counts every coupling capacitance twice,
as if each neighbour switched against the victim, and early timing counts none, as if each switched with it, so at
setup the data is slowed while the capture clock is not, and at hold the capture clock is slowed while the data is
not. The router reads the factor with ``read_spef -coupling_reduction_factor``, once with ``-max`` and once with
``-min``, and the factor multiplies each coupling of the file and adds it to the net's capacitance to ground. ``-keep_capacitive_coupling`` keeps the pairs for ``report_net_couplings`` and changes
no timing. We measured both on the slow view of the 120 MHz layout of release 1.1 in the functional mode.

.. list-table:: Load of two nets and worst setup slack by coupling factor (slow view, 120 MHz, release 1.1)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Factor 0
     - Factor 1
     - Factor 2
   * - ``_02000_``: 2.059 fF to ground, 0.806 fF coupled
     - 2.059 fF
     - 2.865 fF
     - 3.672 fF
   * - ``net1039``: 2.966 fF to ground, 14.750 fF coupled
     - 2.966 fF
     - 17.717 fF
     - 32.467 fF
   * - Worst setup slack, with or without the pairs kept
     - +1.549 ns
     - +1.194 ns
     - -0.493 ns

The tree's common part is credited as usual. Each session also times the nominal coupling, which gives the cost
of the bound, and fails on any driver with a load that has no parasitics. The report classes each miss as setup
or hold in a mode, a glitch into a clock or asynchronous pin, or a glitch into data. The target fails on any miss,
but ends open rather than failed when every miss is of a kind that ``CROSSTALK_OPEN`` names for the grade and
``tb/pending`` lists the check.

.. list-table:: Crosstalk bound before and after the layout fix (ns, nominal coupling in brackets; runs r29 and r31)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 120 MHz, 1.1
     - 120 MHz, r31
     - 140 MHz, 1.1
     - 140 MHz, r31
   * - Setup, functional, slow
     - -0.493 (+1.194), 16 ends
     - +0.754 (+1.481)
     - -1.299 (+0.226), 551 ends
     - +0.083 (+0.309)
   * - Setup, scan shift, slow
     - +0.110 (+0.442)
     - +0.164 (+0.416)
     - -0.303 (+0.198), 489 ends
     - +0.052 (+0.347)
   * - Hold, both modes, fast
     - +0.041 (+0.094)
     - +0.036 (+0.101)
     - +0.033 (+0.093)
     - +0.032 (+0.096)
   * - Nets over the glitch margin, slow and fast
     - 4,659 and 3,503
     - 4,742 and 3,488
     - 4,937 and 3,757
     - 5,119 and 3,826
   * - Of these, nets into clock or asynchronous pins (slow)
     - 74
     - 0
     - 74
     - 3

The columns of release 1.1 were timed with one factor for the capture clock and the data (run r29), which favours
both checks. The capture clock on the other side, as the check now times it, cost the 120 MHz layout of r29's
fifth attempt 0.13 ns of hold, which the repair after routing now takes back.

The paths that failed the bound ran through long nets driven by weak cells: the buffer chains of the
``read_done`` selects into the posterior read registers, the scheduler's ``lane_block`` and ``lane_load`` into the
32 lanes, the shift network's second stage into the lanes and, in the scan shift mode, the reset from ``rst_n``
against its 4.0 ns bound. A cell of the smallest size drives 75 to 160 fF there, mostly coupled, so doubling the
coupling added up to 0.8 ns to a single stage (``_41079_``, an ``sg13g2_a221oi_1`` on a 320 um run, went from 1.40
to 2.22 ns at 120 MHz). The fix strengthens those drivers in two places. At global routing,
every net whose driver is a cell of the smallest size or a weak repeater, whose load is over 30 fF and whose setup
slack is under half the period gets a ``sg13g2_buf_4`` beside its driver, or its repeater becomes a strong one,
and the later repairs keep them (1,084 buffers and 3,152 repeaters at 120 MHz, 1,564 and 3,828 at 140 MHz). After
detailed routing, each corner is extracted again and read as the bound reads it, every buffer and inverter on a
path within 0.45 ns of the bound takes the next size up, setup and hold are repaired with 0.45 ns and 0.05 ns kept
for the fill to come, and the changed nets are routed again. The reset distribution, whose nets drive every
asynchronous reset pin, is sized up at global routing, strong cells where a net drives other buffers of it or
spans more than 50 um, and its nets into the pins that span more than 100 um are routed at twice the spacing,
as are its trunk nets, those that drive its own buffers, at any span. Every net of the distribution is kept
from the later repairs, because a buffer on one of them delays every pin behind it. The routing stage's hold
repair had put one on the trunk's root for the removal check from ``scan_mode``, which holds still in either
mode. With the spares the standard-cell area grew
from 733,007 to 843,789 um2 at 120 MHz and from 732,981 to 868,372 um2 at 140 MHz (utilization 56.1% and 57.1%,
run r31), global routing still ends with no edge over capacity, and detailed routing and antennas stay clean.
Run r29 gives the attempts that led here.

Glitches
~~~~~~~~

Glitches are judged by a noise analysis of every coupled net, in the functional and scan shift modes at the slow
and fast corners, against what each of its receivers takes. Two tables, generated by
``scripts/characterize_noise.py`` from simulations of the kit's cell netlists with its transistor models, give the
cells' side. ``flow/noise/immunity.tsv`` holds each input pin's immunity curve, the largest glitch peak that the
cell takes at each width at half peak, and ``flow/noise/holding.tsv`` each output's holding resistance against how
far the output has been pushed off its rail. Their comment lines define failure for each kind of pin.

``make noise_tables`` regenerates both (``NOISE_JOBS`` ngspice sessions, 4 by default), and no layout stage does.
The widths run from 0.02 to 20 ns, in steps of about 1.5 up to 0.5 ns, where the curves fall fastest, and of 2 to 4
beyond. The delay gates' inputs and the ``RESET_B`` pins still lose immunity between 2 and 5 ns, so the grid no
longer stops at 5 ns, where their curves were not yet flat. At 20 ns they are, within 1 mV of a 50 ns glitch (run
r37). A transient that ngspice stops for a too small time step, which the trapezoidal rule can meet on a flop's
internal node held near its switching point by a long glitch, runs once more with Gear integration and a tenth of
the step, and a second stop fails the run. ``make noise_tables_check`` checks that the tables cover every cell and
pin of the Liberty, simulates a sample of nine cells again (within 2 mV of each curve and 1% of each resistance),
and simulates the same sample at the geometric midpoints of the width grid, where the curves must lie at or above
the analysis's reading.

We take a quiet victim held at one level by its driver while its aggressors switch the other way. A victim held low
sees rising aggressors and a rising glitch, one held high falling aggressors and a falling glitch. The victim's
capacitance C is its ground and coupling capacitance from the SPEF, every coupling counted whole, with its
receivers' least pin capacitance. It is held through R, the driver's holding resistance plus the net's wire
resistance. An aggressor of coupling Cc ramps over its full swing in t, its sharpest slew from the functional
session with the coupling at zero divided by its library's slew thresholds (20% to 80% for the cells). While it
ramps it drives Vdd Cc / t into the victim, and a time u after the start of its ramp it has lifted the victim by

    v(u) = Vdd (Cc / C) (tau / t) (1 - exp(-u / tau)),  tau = R C,

up to its peak at u = t, after which the lift decays with tau. The glitch is the sum of the aggressors' parts with
every ramp ending at one instant, which puts every part at its peak together, so the glitch's peak is the sum of
the parts' peaks. Its width at half peak comes from the same sum. After the common end every part decays with
tau, so the glitch falls to half its peak tau ln 2 later. Before it the parts start one after the other, longest
ramp first, and between two starts the sum is a constant less one exponential, so the instant at which it passes
half the peak is found in closed form. The width runs from that instant to tau ln 2 after the end, and so grows
with the victim's time constant and with the ramps that carry most of the peak.

A driver holds its output well near the rail and ever more weakly as the output is pushed away, because the holding
transistor leaves its linear region. Each row of the holding table gives the highest large-signal resistance, the
excursion over the current that holds against it, over excursions from the rail up to the row's (0.05 V steps to
0.8 V) and over every input and stored state that holds the output at that level. The holding current rises ever
more slowly with the excursion, so a resistor of the row's value draws less than the cell at every excursion below
the row's, and the linear glitch above with it never understates the peak. The incremental resistance would not
serve: it runs away once the transistor saturates (29 kohm for ``sg13g2_inv_1`` at 0.8 V, where the large-signal
value is 5.4 kohm). The analysis starts at the first row, computes the peak, takes the first row at or above
that peak and repeats until the resistance no longer changes. The resistance grows with the excursion and the peak
with the resistance, so this ends at the lowest resistance that covers its own glitch. The Liberty's switching
slope, which the bound below uses, stands instead where it is the larger. The SRAMs have no netlist, so their read
data holds with the Liberty slope over any excursion. Any other driver without a row fails the check, and so does a
glitch that runs past the table's last row, for which no resistance is known. The input ports are
held by the ``sg13g2_buf_4`` of the environment constraints.

Nets that are constant in the functional mode never switch. The functional session asks the timer for the value of
every driver, which the case analysis of ``constraints/func.sdc`` (``scan_en`` and ``scan_mode`` at 0) and the tie
cells set and the timer carries through the buffers behind them. These nets are never aggressors, hold only their
own level as victims, and the report lists them by source. Every other neighbour is an aggressor.

Each load pin of the victim is judged against its own curve for the glitch's direction. Between two grid widths the
curve is read as the lower of the two grid values, and outside the table's widths (0.02 to 20 ns) it is held at its
end values. The glitch fails the pin when its peak is over the curve at its width. A straight line in log width
would read high, since most curves are convex there (design review R47). For example, ``sg13g2_buf_16`` A takes
1.026 V at 35 ps in simulation (fast corner, falling glitch), where a line between 0.02 and 0.05 ns reads 1.056 V,
one between 0.03 and 0.05 ns still 1.032 V, and the lower grid value 0.918 V. A curve that runs one way between two
grid widths never lies below the lower of their values, and a few curves rise with width over part of the grid (the
three-state inverters' data inputs below 0.1 ns), so the lower value is taken rather than always the wider one's. A
few curves also dip between two short grid widths, below both values, by up to 3 mV where it was simulated
(``sg13g2_inv_4`` A at the slow corner reads 0.512 V at 24.5 ps from its 0.513 and 0.512 V grid values and takes
0.509 V). Between grid widths the reading is therefore lowered by 6 mV. ``make noise_tables_check`` simulates its
sample cells at the grid's midpoints to confirm it. The sample holds the cells in which such dips were found
(``sg13g2_inv_2``, ``sg13g2_inv_4``, ``sg13g2_nor2b_2``, ``sg13g2_einvn_4``) besides the five of every kind. The
SRAMs have no netlist, so their pins keep a static margin of 20% of the supply. A passive pin (the antenna diode)
cannot fail, and a pin missing from the table fails the check. Output ports lead to receivers outside the block and
are not judged here.

A glitch into a clock or asynchronous pin is judged with every switching aggressor at once, at any time of the
cycle. These pins are the Liberty's clock, clear and preset pins, the table's ``clock`` and ``async`` kinds, and
every load of a net that the timer counts in the clock network. A combinational input on the way to such pins is
judged the same way (design review R48). The analysis follows each combinational cell forward to the pins it serves,
through every further cell that passes the glitch under the mode's constants, and an input that reaches a clock or
asynchronous pin is judged at any time, as ``combinational to async`` or ``to clock`` in the report. Buffers,
inverters and delay gates always pass. A multiplexer passes only the data input that its constant select picks, and
an AND or OR gate is blocked by a controlling constant on another input. Any other gate is taken to pass, and no
gate passes when its output is itself a constant. The scan-mode reset multiplexers are the case that matters: every
functional ``RESET_B`` pin lies behind ``_32797_`` or ``_40503_`` (``sg13g2_mux2_2``), whose select follows
``scan_mode``. In the functional mode both select their ``A0`` input, so the synchronizer outputs
``u_reset_sync.stage2`` and ``u_reset_sync.test_stage2`` and the repeaters behind them are judged at any time. In shift both select the held ``rst_n`` side, so no glitch on those nets passes them. The input's own
curve decides, because a glitch under it moves the cell's output by less than the table's failure threshold of 20%
of the supply, and every clock and asynchronous curve of the table lies above that. Were a pin behind the chain to
take less, its lowest curve would be used instead. On the release 1.3 layouts 296 (120 MHz) and 238 (140 MHz)
victims outside the clock tree reach asynchronous pins this way at the slow corner, mostly the reset distribution
between its buffers. ``net6917``, for one, drives ``rebuffer7028`` (``sg13g2_buf_16``), which drives the ``RESET_B``
pins of ``u_llr.llr_table[48..93]``.

Into data, aggressors switch together only where their timing windows meet. The functional sessions write each
driver's window, from its earliest arrival with the coupling at zero to its latest with every coupling counted
twice, over both edges, and its setup requirement (the latest arrival plus the setup slack) and hold requirement
(the earliest arrival less the hold slack), the tightest over the two edges. A pin that no clocked path reaches has
no window. An aggressor switches at most once a cycle, anywhere from its earliest arrival to its latest arrival
plus its ramp. A sweep over the window edges, taken modulo the period, gives every set of aggressors whose windows
share an instant, and each set gets its own glitch, with its own holding resistance, peak and width, against the
data pins' curves. A set over a curve fails when its span, from the set's earliest arrival to its latest arrival
plus ramp and three time constants of the victim, meets the capture window of the registers behind the victim. That
is, it starts before their hold requirement or ends after their setup requirement, both the tightest over the
victim's fanout. A victim without a requirement, or an aggressor without a window, counts as meeting it. A set is
worked out only when it could reach a curve, because no set is higher than every aggressor at once or wider than
tau ln 2 plus its longest ramp.

Scan shift is judged as a mode of its own, because there every register loads its scan input at 25 MHz and so every
register output toggles. Its sessions read ``constraints/shift.sdc``, whose case analysis holds ``scan_en`` and
``scan_mode`` at 1 and whose 40 ns clock gives the windows and the capture requirements. The session also holds
``rst_n`` at 1, since the tester keeps it inactive through every shift. It sets that value only after its timing
part, so the shift mode's reset recovery paths stay in the timing table. The constants of the mode (4,323 victims at
the slow corner of the 120 MHz layout, against 4,762 in the functional mode) are never aggressors. Only the pins
that count in shift are judged there:

* the scan inputs and scan enables of the registers and clock gates (``SCD``, ``SCE``), with the windows of the
  shift mode,
* every clock and asynchronous pin, at any time,
* the repeaters and gates that lead to either, as above.

The functional data pins are left out in shift. These are the registers' ``D`` inputs, the clock gates' ``GATE``
inputs, the SRAMs' inputs other than their clocks, and every combinational input that leads only to them. With
``scan_en`` high each register loads ``SCD`` and never ``D``, ``scan_mode`` holds every clock gate open whatever its
``GATE`` input does, and what the memories hold or read is not part of the shift. Every ``SCD`` pin of both grades
is driven by a register, a buffer, an inverter, a delay gate or a spare register's tie cell, so no scan path runs
through other logic that the shift mode would miss. The other way round, the functional mode leaves out every
``SCD`` pin whose register's ``SCE`` is a constant 0 there (5,951 pins at the slow corner of the 120 MHz layout read
in run r37). Those pins are judged in shift alone.

The check fails on any such glitch. Glitches into clock or asynchronous pins in either mode, glitches into data in
the functional mode and glitches into the scan pins in the shift mode are three kinds of miss
(``glitch-sensitive``, ``glitch-data`` and ``glitch-shift``), which ``CROSSTALK_OPEN`` can leave open, but a driver
or receiver missing from the tables always fails the check. ``make crosstalk`` prints the failing victims by driver
kind, receiver kind and net family at each corner, the worst with their peak, width, curve value and receiver, and
the constant nets by source, and writes every victim's row in each mode, at its worst level and aggressor set, to
``reports/crosstalk_noise.tsv``. ``CROSSTALK_FLAGS=--curve-scale FACTOR`` scales every curve and the SRAM margin,
only to test the check.

As an example, ``u_bist.write_data[35]`` on the 120 MHz layout of release 1.2 runs from its ``sg13g2_sdfrbpq_1``
register to three inverters and the scan input of another register. At the slow corner it carries 216.9 fF, of
which 146.4 fF is coupled to 22 neighbours, and 0.42 kohm of wire. One neighbour is a tie net and never switches,
so 21 aggressors remain. Held high against their falling edges, the register's output holds with 2.61 kohm in the
table's first row, under its Liberty slope of 5.35 kohm, so R starts at 5.77 kohm and the peak at 0.649 V, the
bound's own figure. The table gives 5.46 kohm at 0.65 V and 5.76 kohm at 0.70 V, with which R = 6.18 kohm
(tau = 1.34 ns) gives 0.653 V, inside that row, so the loop stops there. The glitch is 1.05 ns wide at half peak.
Its worst receiver is ``rebuffer2934/A``, an ``sg13g2_inv_4``, whose falling curve gives 0.512 V at that width,
so the glitch is 1.28 times what that pin takes. The windows of all 21 aggressors meet, and their span, 1.51 to
10.22 ns, runs past the setup requirement at 6.51 ns, so the victim fails as a setup miss. The bound had it at
0.649 V against 0.216 V. In release 1.3 this run has a strong buffer beside the register.

The bound that decided until release 1.2 is printed beside the analysis as a figure, with its window estimate. It
holds every victim with the Liberty's switching slope (the largest delay step over load at the sharpest input edge,
and the slope of ``sg13g2_inv_1`` for the tie cells, whose Liberty has no delay tables), lets every aggressor with
an edge in the timer switch at once, and compares the peak with 20% of the supply, the library's lower slew
threshold. The estimate applies the window sweep and capture test above to the victims over that margin and writes
``reports/crosstalk_estimate.tsv``.

On a rebuild of the release 1.2 layouts, whose bound figures equal those of run r31, the analysis fails both
grades on glitches into data alone. The table below gives its figures with the bound and the estimate beside them,
and the same for the release 1.3 layouts (run r34, from the flow of commit ``1b60fd6``).

.. list-table:: Glitch victims (``make crosstalk``), slow / fast
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Victims
     - 120 MHz, 1.2
     - 140 MHz, 1.2
     - 120 MHz, 1.3
     - 140 MHz, 1.3
   * - Analysed
     - 47,000 / 46,129
     - 47,537 / 46,685
     - 51,960 / 50,759
     - 51,780 / 50,532
   * - Over a curve with every aggressor at once
     - 270 / 240
     - 326 / 281
     - 25 / 59
     - 52 / 120
   * - Failing into clock or asynchronous pins
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Failing into data
     - 143 / 71
     - 161 / 56
     - 8 / 21
     - 17 / 40
   * - Bound: over 20% of the supply
     - 4,742 / 3,488
     - 5,119 / 3,826
     - 5,294 / 3,883
     - 5,655 / 4,181
   * - Estimate: harmful by the window test
     - 1,947 / 832
     - 2,440 / 935
     - (in the report)
     - (in the report)

The failing victims of release 1.2 were the weakly held data nets that the bound found before: long bus runs behind
``sg13g2_sdfrbpq_1`` registers, ``sg13g2_a221oi_1`` cells and repeaters of the smallest sizes, on the BIST write
and read data, the posterior and history read data, the BIST address and ``post_addr``, and the SRAMs' inputs at
the end of the BIST buses, whose static margin no long coupled run meets. Run r34 reads them by class and gives
the fixes below. No glitch into a clock or asynchronous pin fails. The tie nets into ``RESET_B`` that the bound put
over its margin in the 140 MHz grade peak at 0.30 V and 0.13 ns against an ``async`` curve of 0.89 V.

The check was seen to fail on the release 1.2 layouts, with the tables as committed. ``make GRADE=120 crosstalk
CROSSTALK_OPEN=`` ends with these lines among its last:

.. code-block:: text

   crosstalk: FAIL, kinds not open: glitch-data
     glitch of >0.821 V, 0.199 ns on u_history_mem.hist_rdata[34] into rebuffer9055/A (combinational, curve 0.686 V) at the fast corner, hold
     glitch of 0.586 V, 0.141 ns on net11543 into u_history_mem.u_history.g_512.u_macro/A_BIST_DIN[36] (SRAM, curve 0.216 V) at the slow corner, hold

Before the SRAMs' read data took the Liberty slope, the check also failed every grade on ``noise-table``, a miss
that no open kind covers, for want of their holding rows.

Run r37 read the release 1.3 layouts again with the lower grid reading, the repeaters followed and the shift mode.
The reading alone added functional victims, each within 4% of its curve (9 / 25 at 120 MHz and 20 / 46 in the
grade, slow / fast, against 8 / 21 and 17 / 40). The shift mode fails 0 / 6 and 2 / 9 victims into ``SCD`` pins,
every one a bus run that also fails in the functional mode. No glitch into a clock or asynchronous pin fails in
either mode, and the reset nets behind repeaters reach at most 0.40 of their curves. The run record gives how each
change was seen to fail: the table check with the straight-line reading put back fails on ``sg13g2_buf_16``, and
``net6917`` with the curves scaled by 0.15 now fails into ``rebuffer7028`` where it passed before as outside the
capture window.

Noise fixes
~~~~~~~~~~~

The fixes act at the cause, in the global routing stage and the routing stage's repair, and leave the coupling
factor and the curves alone.

* Every driver whose holding resistance from ``flow/noise/holding.tsv`` (slow corner, a third of the supply off
  its rail) times its load exceeds 0.12 ns gets a strong buffer beside it, or becomes a strong repeater, and loads
  over 0.1 pF take size 8. The pass runs before and again after the global routing stage's repairs, because the
  repairs add weak repeaters of their own, and the routing stage's repair sizes up the repeaters that the extracted
  loads still expose. The limit was set at 0.2 ns first and lowered to 0.12 ns after the victims it left
  (run r34), since the loads that global routing estimates read below their extraction.
* Every SRAM input on a net with a pin more than 40 um away gets a ``sg13g2_buf_2`` beside the pin (about 900),
  which leaves a stub of a few microns at the static margin and moves the long run onto a buffer's input, whose
  curve is more than twice as high. No cell of size 1 drives an SRAM input: a weak buffer or inverter there takes
  the next size up, and any other cell, such as a delay cell, gets a buffer beside the pin.
* Every hold repair adds cells that the sizing before it never saw (design review R45), so the sizing and the SRAM
  input rules run again after the crosstalk repair's hold repair, and once more at the end of the routing stage on
  freshly extracted wires, after which the changed nets are routed again. That last pass reads the holding table
  at 0.65 V, where the analysis found the victims that the sizing had left (0.57 V behind the ``sg13g2_buf_4`` on
  ``u_shift.fine[27]`` in release 1.3), and leaves cells within 0.05 ns of the hold margin alone, since no hold
  repair follows it. A delay cell of a hold repair holds its net about as weakly as the smallest buffer, so one on
  a long run gets an ``sg13g2_buf_8`` after it, and the routing stage's repairs may not use ``sg13g2_buf_1`` at
  all, whose coupling delay under the bound is the largest.
* A bus bit repeated over a long run lies beside the same neighbours all the way, and its glitch grows with the
  segment's time constant. At global routing every data run whose pins span more than 400 um gets ``sg13g2_buf_8``
  repeaters from the wire length repair, with the clock, the reset distribution and every other net held, so no
  segment runs further beside the same neighbours (about 2,000 repeaters on 1,500 runs in either grade). The
  victims of release 1.3 ran 520 to 1,000 um. Spacing every run over 0.15 pF had overflowed global routing (run
  r34); after the split only a handful of runs still reach the 0.2 pF of the spacing rule.
* Runs whose load after placement reaches 0.2 pF are routed at twice the spacing, and a spaced net that crosses an
  edge over capacity gives up its spacing, over up to three rounds.
* Every asynchronous pin held inactive has a tie cell of its own within 10 um, with no buffer on the tie net,
  kept from every repair (``make ties`` checks it on the final layout).
* Every tied SRAM input (the mask pins and ``A_DLY``, 1,032 of them) is within 10 um of a tie cell of its own
  macro, with no buffer. The 6 um halo leaves the first row 8.3 to 9.7 um from the SRAM pin edge, which puts a
  tie's output 9.6 to 12.4 um from the pin at best, so ``macro_pin_halo`` narrows the halo to 4.5 um along the pin
  edges and a row piece comes back beside each macro's pins. The grid stage takes those pieces out again, so
  placement and the clock tree see release 1.0's rows. On the built tree the clock tree stage brings them back and
  places the ties there (``sram_tie_reach``), one for each pair of ``A_BIST_BM[i]`` and ``A_BM[i]``, and blocks the
  rest of the pieces. The repair's ties, which legalization had put up to 60 um away, go. That leaves 520 ties
  within 8.8 um of their 1,032 pins in both grades (runs r43 and r48).

What they leave, and what was tried beyond them, is in run r34 and ``tb/pending``.


Clock tree
----------

``make clock_report`` measures the tree on the final layout with the flow's nominal extraction, at both corners.
The register figures cover all 5,997 registers and the SRAM lead all 16 SRAM clock pins.

.. list-table:: Clock tree (``make clock_report``, run r19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - Insertion delay to the registers, mean
     - 1.665 ns
     - 0.740 ns
   * - Insertion delay to the registers, range
     - 1.624 to 1.764 ns
     - 0.706 to 0.805 ns
   * - Register skew
     - 0.140 ns
     - 0.099 ns
   * - SRAM clock pins ahead of the registers' mean
     - 0.771 to 0.852 ns
     - 0.320 to 0.390 ns
   * - Skew over the SRAM clock pins
     - 0.081 ns
     - 0.070 ns

The tree's first branching cell sits 6.1 um from the die's centre (run r18). The sign-off measured a register
clock latency of 1.737 ns, a skew of 0.153 ns and a clock slew of 67 ps on the same layout (run r19).

Clock tree rule
~~~~~~~~~~~~~~~

The rule follows the tree's structure. We call a clock net trunk when 64 or more register or SRAM clock pins lie
below it, which takes the root and the upper levels, 86 nets at 120 MHz and 101 in the grade. The trunk is
routed at twice the width and twice the spacing on Metal2 to Metal5, so its wires carry twice the current and
keep their neighbours at a distance. Every other clock net is a leaf. A leaf that spans more than 60 um takes
twice the spacing on Metal4 and Metal5, where the leaves run beside the data buses. A shorter one keeps the
default rule, since it runs beside little, except a leaf into an SRAM clock pin. The macro holds only its static
margin of 20% of the supply, so such a leaf takes twice the spacing on Metal2 to Metal5 whatever its span. A
short one at the default rule coupled 0.225 V into ``A_BIST_CLK`` of ``u_post3`` in the grade's first build. The
tree builder's own rule is left off.

Where global routing leaves an edge over capacity, the clock nets on that edge give up their extra spacing, a
leaf its rule and a trunk net all but its width, and the design is routed again. When no ruled clock net lies
on the edge, the nearest ones within 30 um, or twice as far until some are found, are relaxed instead. Note
that a global route after one that overflowed writes the old route's markers into its own congestion report
even when it leaves no edge over capacity. The flow removes the markers before each route, or every later check
of the report would fail. Neither grade needed a relaxed net in the runs below.

The router places single cuts only, whatever a rule names. After routing, every single cut of a clock net
above Metal1 and the cut on each clock driver's output pin are swapped for the kit's two-cut vias
(``Via1_DC1B`` and its kin), with the second cut along the wire that leaves the via, and on the pin's own metal
at a driver. The swapped layout goes through the rule check and the router's own check for opens. A via near a
marker moves to its next candidate and goes back to its single cut when none is left, until no marker remains.
Cuts on the loads' pins stay single, because each carries only one load's charge.

.. list-table:: Clock rule on the layouts of run r39
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Trunk nets, spaced leaves, leaves into SRAM clock pins, leaves at the default rule
     - 86, 646, 8, 424
     - 101, 682, 8, 273
   * - Single cuts of clock nets made two-cut
     - 12,610 of 13,597
     - 12,501 of 13,542
   * - Clock drivers whose output pin has two cuts
     - 613 of 1,163
     - 588 of 1,063

The drivers left with one cut have no second direction that lands on the pin's metal (about a fifth), or every
such direction breaks a rule beside the pin.

Clock current
~~~~~~~~~~~~~

The electromigration check traces each clock net's charge along its wires. The driver's pin is the source and
each wire or via carries the charge of the loads and the wire beyond it, its own length counted whole. A ring
of wire, such as a route that runs beside the metal of its own pin, gives every element of the ring the charge
beyond its first node. A wire that lies on one of the net's own pins is part of that pin, whose metal is the
cell's. Signal nets are still taken whole.

Every clock edge still leaves the driver through its output pin, so the cuts and wires next to the driver carry
the whole charge. The RMS current there is C·V·sqrt(4f/3t) with the driver's fastest edge t. At the fast corner
a 300 fF trunk net at 120 MHz with a 45 ps edge draws about 1 mA, against 0.4 mA for one Via1 cut, 0.8 mA for
two and 0.6 mA for a 0.2 um Metal2 wire. A strong cell makes this worse, because its sharper edge crowds the same
charge into less time.

.. list-table:: Clock nets over the average limit in RMS, slow / fast corner (``make em``)
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - 120 MHz
     - 140 MHz
   * - Release 1.3 whole (run r35)
     - 10 / 60, up to 235%
     - 17 / 99, up to 275%
   * - Release 1.3 traced, fast corner only
     - 56, up to 235%
     - not run
   * - Clock rule and two-cut vias (run r39)
     - 4 / 24, up to 227%
     - 7 / 36, up to 220%

What remains sits at clock drivers whose pin kept one cut (16 of the 24 at 120 MHz), at a Metal1 or 0.2 um
wire next to a driver, and on the trunk nets with the largest load, which the wider wire makes heavier. A bound
on each driver's load is the fix still open. Smaller cells on the heavy drivers added up to 0.7 ns of skew, and
splitting each heavy driver's loads with a copy beside it moved the SRAM clock pins' lead out of its bounds once
the tree was evened out again (run r39). The split of leaves stays in the flow behind ``clock_load_bound``,
which is off.


Utilization and density
-----------------------

Utilization counts the standard cells, fill left out, and the macros over the core. It was 46.0% at the
floorplan and grew to 51.9% with the clock tree, scan, port buffers and timing repair. For density we split the
core as the specification's Floorplan section does. The corridor runs between the west and east stacks over the
core's height, from the inner edge of the west macros to that of the east macros. The band runs between the inner
macros of each side, west and east of the corridor, so the two areas share nothing. ``flow/path_report.tcl`` finds
both from the macros' places and counts each cell's area inside a box, cut at its edges.

.. list-table:: Utilization (``make path_report``, run r19)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells placed, fill left out
     - 45,370 cells, 733,007 um²
   * - Macros
     - 631,601 um²
   * - Core
     - 2,627,796 um²
   * - Utilization, cells and macros over the core
     - 51.9%

.. list-table:: Standard-cell density (``make path_report``, run r19)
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
     - 237,451
     - 39.8%
   * - Band, east of the corridor
     - 1,171.5 to 1,996.3
     - 274.5 to 1,071.2
     - 274,478
     - 41.8%
   * - Corridor
     - 834.9 to 1,171.5
     - 11.3 to 1,334.3
     - 173,968
     - 39.1%
   * - Core less the macros
     - 10.1 to 1,996.3
     - 11.3 to 1,334.3
     - 733,007
     - 36.7%

Every area stays well below the placer's target density of 60%, which leaves room for the buses that bend
around the macros.


Buffers and repeaters
---------------------

About 16,000 of the placed cells are buffers, inverters and delay cells that the flow adds after synthesis, and
they take a quarter of the standard-cell area. Each step names the cells it adds, so ``make recount`` counts them
by the step that placed them, and ``make buffer_causes`` finds the bound that needs each one on a final layout.
The same rules build both grades, and the grade has only 551 more of them than the 120 MHz macro at a period
1.191 ns shorter, because almost none of them are there for setup.

.. list-table:: Buffer classes and the steps that place them, release 1.4 (``make recount``, run r52)
   :header-rows: 1
   :widths: 20 16 40 12 12

   * - Class
     - Names
     - Step and setting
     - 120 MHz
     - 140 MHz
   * - Setup repeaters
     - ``rebuffer``
     - The repair inside timing-driven global placement (6,356 and 6,359 of them), then the clock tree stage's
       setup repair with ``setup_margin``, which mends the reset's 4.0 ns bound
     - 6,984
     - 6,891
   * - Fanout and load repeaters
     - ``fanout``, ``load_slew``, ``max_cap``
     - The electrical repair at legalization, after the clock tree and on the global routes
     - 736
     - 706
   * - Bus segment repeaters
     - ``max_length``
     - The global routing stage's repair at ``bus_segment_length`` (400 um)
     - 2,002
     - 2,119
   * - Long-run buffers
     - ``long_run``
     - Strong drivers at global routing, by ``noise_time_constant`` (0.12 ns) and the setup slack under half
       the period
     - 3,998
     - 4,280
   * - SRAM input buffers
     - ``sram_input``
     - One beside each SRAM input whose net spans more than ``sram_pin_span`` (40 um)
     - 1,099
     - 1,072
   * - Hold buffers
     - ``hold``
     - Hold repair with ``hold_margin`` (0.1 ns) at the clock tree, global routing and routing stages, and with
       ``crosstalk_hold_margin`` (0.07 ns) under the crosstalk bound at the routing stage (1,326 and 1,386)
     - 1,458
     - 1,758
   * - Noise buffers
     - ``noise_buffer``, ``delay_buffer``
     - The routing stage's noise passes, beside register outputs and after the hold repair's delay cells
     - 41
     - 43

Before run r52 the recount put the delay cells' noise buffers, the ``max_cap`` repeaters and the repair's own tie
cells for the SRAMs' tied inputs (named after the macro, such as ``u_macro_10246``) among the logic, and counted
setup and fanout repeaters as one class. Release 1.4's split repeaters are the bus segment repeaters.

``make buffer_causes`` times the final database in both modes, setup at the slow corner and hold at the fast and
slow corners, once plainly with the sign-off's capacitance scaling and once under the crosstalk bound. It then
takes each cell out in turn, in the arithmetic only, so that its driver drives both nets, and asks which bound
would break first: the library's fanout limit of 8, the driver's capacitance or transition limit, setup (the
cell's own delay is given back, the driver's added delay and the joined wire's RC are taken), hold, the noise
time constant on the driver's holding resistance, a span over ``bus_segment_length``, or the SRAM pin rule. A
chain of hold cells is judged as one, and keeps the fewest cells, longest delays first, that the slack at its end
asks for. An inverter is judged alone, although inverters only go in pairs.

.. list-table:: First bound that a cell's removal would break, release 1.4, 120 / 140 MHz (``make buffer_causes``, run r52)
   :header-rows: 1
   :widths: 19 9 9 9 9 9 9 9 9 9

   * - Class
     - Fanout or slew
     - Setup or hold
     - Setup, bound
     - Hold, bound
     - Hold, bound at slow only
     - Noise
     - Long run
     - SRAM pin
     - None
   * - Setup repeaters
     - 3,819 / 3,436
     - 0 / 0
     - 6 / 2
     - 5 / 13
     - 11 / 13
     - 445 / 527
     - 903 / 983
     - 0 / 0
     - 1,795 / 1,917
   * - Fanout and load repeaters
     - 202 / 235
     - 0 / 0
     - 1 / 0
     - 0 / 1
     - 3 / 3
     - 214 / 195
     - 68 / 50
     - 0 / 0
     - 248 / 222
   * - Bus segment repeaters
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 2
     - 16 / 10
     - 565 / 600
     - 1,370 / 1,431
     - 0 / 0
     - 51 / 76
   * - Long-run buffers
     - 0 / 0
     - 0 / 0
     - 0 / 1
     - 23 / 22
     - 34 / 48
     - 3,903 / 4,160
     - 0 / 0
     - 0 / 0
     - 38 / 49
   * - SRAM input buffers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 3 / 2
     - 12 / 3
     - 11 / 21
     - 6 / 9
     - 1,067 / 1,037
     - 0 / 0
   * - Hold buffers
     - 0 / 0
     - 0 / 2
     - 0 / 0
     - 72 / 187
     - 61 / 137
     - 112 / 99
     - 10 / 14
     - 0 / 0
     - 1,203 / 1,319
   * - Noise buffers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 1
     - 19 / 24
     - 0 / 0
     - 0 / 0
     - 22 / 18

Sign-off setup needs none of them. No cell's removal takes a path of either mode below zero at either grade, and
under the crosstalk bound only 20 cells at 120 MHz and 4 in the grade would. The one rule that scales with the
period, the long-run buffers' slack of half the period, adds almost nothing that the noise rule does not: 3,960
of the 3,998 long-run buffers at 120 MHz guard a driver whose holding resistance times its load would reach the
noise time constant. So the 120 MHz macro does not carry buffering for a faster clock. It carries what the
fanout limit, the noise rules and the hold margins ask for, which are the same in ns and um for both grades.

The fanout limit holds 4,021 setup and fanout repeaters at 120 MHz and 3,670 in the grade. The electrical
repairs run without slew or capacitance margins, and the library allows 2.5 ns and 0.3 to 4.8 pF, so no cell is
needed for capacitance and one in the grade for slew. The long-run buffers, the bus segment repeaters and the
SRAM input buffers stand on the flow's own noise rules, which the noise analysis of ``make crosstalk`` set (Noise
fixes above), and their count is decided by ``noise_time_constant``, ``bus_segment_length`` and
``sram_pin_span``. The SRAM pin column is the SRAM input buffers' own rule, which each of them meets by
construction. Run r52 did not judge those rules against the analysis itself.

The hold buffers are mostly margin. Taking out every hold cell that the repair's removal accepts (1,301 of the
1,458 at 120 MHz, 1,577 of 1,758 in the grade) leaves the sign-off's hold at +0.046 ns at the fast corner and
+0.213 ns at the slow one (+0.028 and +0.098 ns in the grade). Only the crosstalk bound's hold at the fast corner
then fails, at 4 endpoints by up to 0.047 ns at 120 MHz and at 47 by up to 0.077 ns in the grade. The other cells
hold the routing stage's margins, 0.07 ns under the bound and 0.1 ns plainly, which foresee up to 0.05 ns lost to
the noise passes and routing after the repair. On the 120 MHz layout 0.009 ns was lost (+0.061 ns under the bound
at the end). A trial of the routing stage with margins of 0.02 and 0.05 ns placed 903 hold cells instead of
1,458, 93 fewer SRAM input buffers and 16 fewer noise buffers (7,900 um2 less) and ended at +0.103 ns plain and
+0.045 ns under the bound on the routed layout, against +0.111 and +0.060 ns, fill not yet drawn. The repair also
judges the slow corner's hold under the bound, which no check of the project's does, but reading that corner
plainly saved only 25 cells. On release 2.0's flow the same margins took its 2,099 hold cells to 1,417 but left
only 2 ps of hold under the bound before the fill, so the margin cannot simply go. It can only shrink with a
measure of what the steps after the repair take.

Of the setup repeaters, 1,795 at 120 MHz and 1,917 in the grade are needed by no bound, most of them from
timing-driven placement (915 and 964 are inverters). The buffers among them that the removal accepts (804 at
120 MHz, 801 in the grade), taken out together and timed on placement estimates, leave the functional setup at
+1.719 ns (+1.596 ns with them) and +0.499 ns in the grade (+0.347 ns), and 26 and 14 nets over the fanout limit
where chains of them joined. Placement that is not timing-driven does not save them. In a trial at 120 MHz the
later repairs then added more than the placement's repair had, 479 cells and 13,615 um2 more at global routing.


.. list-table:: Buffer classes of release 2.0 against release 1.4 (``make recount`` and ``make buffer_causes`` on the layouts of run r54, which run r55 rebuilt exactly)
   :header-rows: 1
   :widths: 20 14 14 52

   * - Class
     - 120 MHz
     - 140 MHz
     - Reason of a change
   * - Setup repeaters
     - 6,984 to 6,573
     - 6,891 to 7,175
     - At 120 MHz the reset tree takes the place of the repairs' chains on the reset distribution (532 fewer
       that the fanout limit needs). In the grade 472 more are needed by no bound; the setup repair after the
       clock tree placed 1,127 of the grade's, against the tree's later arrivals (825 to 1,715 ps).
   * - Fanout and load repeaters
     - 736 to 697
     - 706 to 679
     -
   * - Reset tree buffers
     - 0 to 252
     - 0 to 252
     - The reset distribution is built as a tree of ``reset_tree_fanout`` loads a buffer, and the fanout limit
       needs 250 of them.
   * - Bus segment repeaters
     - 2,002 to 2,027
     - 2,119 to 2,162
     - More runs over ``bus_segment_length``, and the noise rule (41 and 59 more).
   * - Long-run buffers
     - 3,998 to 4,269
     - 4,280 to 4,327
     - The noise rule (294 and 37 more). At 120 MHz most of the LLR generator's table registers drive 32 fF or
       more, the load at which a size-1 flop reaches the noise time constant.
   * - SRAM input buffers
     - 1,099 to 1,033
     - 1,072 to 993
     -
   * - Hold buffers
     - 1,458 to 1,536
     - 1,758 to 1,287
     - At 120 MHz plain hold needs 8 more and the crosstalk bound 44 more, and 76 more are margin.
   * - Noise buffers
     - 41 to 45
     - 43 to 57
     - The routing stage's noise passes; the noise rule needs 16 and 4 more, and 11 more in the grade are margin.
   * - SRAM ties
     - 961 to 1,032
     - 972 to 1,032
     - A tie of the flow's own for each tied SRAM input, beside its pin, in place of the repair's ties.

In all, release 2.0 has 11 cells fewer and 1,660 um2 more than release 1.4 at 120 MHz (57,844 cells), and 5 cells
more and 3,065 um2 fewer in the grade (58,461 cells). The clock tree has 25 and 6 fewer cells but 1,323 and 1,700
um2 more, because the tree builder chose larger drivers on the new placement. Without release 1.0's pins, which
the pin placer had moved on the new netlist, release 2.0's flow had 2,099 hold cells at 120 MHz, 641 more than
release 1.4.

The 140 MHz grade
-----------------

The grade is the same design built with a period of 7.142 ns. Nothing was changed for it but the period and the
pins, which its floorplan copies from the 120 MHz floorplan. We had expected to need work on two families of
paths, the scheduler's lane controls into the 32 lanes and the shift network, because the 120 MHz layout left
them about 1.2 ns and the period is 1.191 ns shorter. Synthesis and repair at the shorter period won back most of
that, and the first layout met timing everywhere (run r24).

.. list-table:: Worst setup slack of each family at the slow corner, fill counted (ns, runs r19 and r24)
   :header-rows: 1
   :widths: 40 20 20

   * - Family
     - 120 MHz
     - 140 MHz
   * - Lane controls, ``lane_block`` to ``edge_out``
     - +1.194
     - +0.407
   * - Shift network to the lanes
     - +1.207
     - +0.320
   * - Into the shift network
     - +1.329
     - +0.677
   * - Every path (at 140 MHz, an edge read register into a lane's minimum search)
     - +1.194
     - +0.226

The grade's worst path runs from an edge read register into a lane's minimum search, a path that synthesis had
already named as its longest. Its worst shift-network path has 22.9% of its delay in wires and the longest bus
68.2%, about as at 120 MHz. Global routing ends with no edge over capacity at the same tightest area, the detailed
router leaves no violation, and the grade has 3.52 m of wire against 3.48 m.

.. list-table:: Slack of the 140 MHz grade (ns, run r25)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off, fill left out
     - ``make path_report``, fill counted
   * - Setup, functional, slow
     - +0.355
     - +0.226
   * - Setup, scan shift, slow
     - +0.228
     -
   * - Hold, fast
     - +0.080
     - +0.093

With the fill counted the margin is 0.226 ns, 3.2% of the period. The scan shift mode's worst path is the reset's
4.0 ns bound, the same as at 120 MHz.


Spare cells
-----------

From release 1.2 the block carries spare cells, so that a fix after tape-out can be made in the metal masks
alone. They come in modules of ten logic cells and four tie cells, and every register of the design must have a
module within 150 um of its centre. The distance is measured in a straight line from the register's centre to
the mean of the module's cell centres. Measured as a Manhattan distance to the nearest spare flop, which sets the
length of a change's wire, the worst register of the 120 MHz layout lies 192 um away, and 407 of 5,997 lie over
150 um.

.. list-table:: One spare module
   :header-rows: 1
   :widths: 30 30 40

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_2``
     - 1 each
     - tied low
   * - ``sg13g2_buf_8``
     - 1
     - tied low
   * - ``sg13g2_sdfrbp_1``, the scan flop with reset of the chains
     - 1
     - ``RESET_B`` tied high, ``D``, ``SCD``, ``SCE`` and ``CLK`` tied low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - each drives at most eight inputs, the library's fanout limit

Every output is left open, and one module takes 214 um2. A square grid leaves no point further than its pitch
over the square root of two from a node, so the pitch can be at most 212 um. We split the core into 10 columns and
7 lines, 198.6 by 189.0 um, which leaves at most 137 um in open rows. Nodes over a macro or outside the rows get no
module. That leaves registers further away at the band's edges beside the inner macros and in the read channels,
and each register still more than 135 um from a module gets a module of its own at its place. The 15 um kept in
hand covers legalization and the small moves of the later stages.

The modules are placed in the legalize stage, after global placement, scan stitching and the first electrical
repair and before the clock tree. Legalization puts each cell at the nearest free site, and the stage then fixes
every spare cell and marks it and its tie nets do-not-touch, so repair, the tree, hold repair, fill and the ECO
stage neither move, resize nor remove them. The stage fails if a register lies beyond 150 um. The spare flops
stay out of the scan chains, so the chain lengths are those of release 1.1.

.. list-table:: Spare modules (run r28)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Modules, on the grid and added
     - 78 (50 and 28)
     - 81 (50 and 31)
   * - Cells
     - 1,092
     - 1,134
   * - Farthest register from a module centre
     - 135.5 um
     - 136.1 um

``make spares`` reads the final DEF and holds it to the placed one. It counts the modules and their cells, checks
that every input is tied within its own module and every output is open, that no spare has moved or changed since
placement, and that every register lies within 150 um of a module centre. It runs in CI on both grades' placed
DEFs, where the comparison with the placed layout is left out. On a copy of the final DEF with module 40 removed it
failed with 14 cells gone and 27 registers up to 167.5 um from a module.

Neither equivalence check needs a setting for the spares. A spare flop has constant inputs and no load, so the
comparison drops it, and the sign-off's equivalence counts the same 5,997 registers as before.

A trial change shows that the spares serve (``make spare_trial``, run r28). On a scratch copy of the 120 MHz final
layout, the output buffer of ``phase_valid`` was made to drive the nearest unused spare inverter, 108.7 um away,
and the inverter's output took the port's net. The metal fill came off, the four touched nets were routed again
with no violation, and the fill went back with the flow's rules. The sign-off command's ``frozen`` check with
``keep = ["base_layers"]`` against the unchanged layout found no cell added, removed, resized or moved and four
nets rerouted, and its equivalence check proved the changed layout equal to the RTL with ``phase_valid``
inverted (a patch applied to a copy). The trial is not part of the release.


Release 1.5 change by spare cells
---------------------------------

This section and the next describe the metal-only steps of releases 1.5 and 1.6, whose scripts and targets are
at commit ``6527d71`` (release 1.6's notes say how to rebuild them). Release 2.0 carries the change in its sources
and the spacing and density filling in its routing and fill stages.

Release 1.5 adds ``phase_limit`` to the status word (bit 13, see :doc:`interface`) after tape-out. The RTL change
is a patch under ``eco/rtl``. ``make eco`` applies it with the model, generator and bench patches to copies in
``build/eco_source`` (``make eco-source``), synthesizes the patched RTL for the equivalence checks, and runs the ECO
stage (``eco/stage/phase_limit.tcl``) on the base's final database. The same copies carry the ECO's design
descriptions, which the ECO configurations name, so the sign-off command runs the patched bench with the new cases
on the patched RTL. ``rtl/``, the constraints and the base's flow scripts are unchanged, so the base rebuilds with its own
DEF hashes. The base is named by ``ECO_BASE_120`` and ``ECO_BASE_140``, each grade's own build folder unless
given, so the same files run on any base.

The patched RTL gains one register, ``u_timing.phase_limit``, on the timing tracker's gated clock. It loads the
clamp condition while ``filter_output`` is high and holds otherwise, and bit 13 of the status word takes it in the
status word's cycle. In gates that is a flop with a hold multiplexer and an OR of the two clamp conditions, and an
AND with the status strobe ORed into the next state of ``m_axis_tdata[13]``. Synthesis of the patched copy gives
5,998 registers.

The clamp conditions have no net of their own in the base's netlist, because synthesis folded them into the
correction's next-state logic. ``eco/stage/taps.py`` finds them by simulating every net in the fan-in of the
correction and status registers on random register values, a quarter of them with the filter sum on or beside a
limit, and keeping the nets that equal a needed function while ``filter_output`` is high. Both grades have nets
for the high and the low clamp and for the status strobe. The stage takes, for each function, the candidate
nearest its spare that has a load to spare under the library's fanout limit of 8, and prefers nets that the base
routes below Metal4.

.. list-table:: Spare cells used (``build/eco/reports/eco_cells.txt`` of run e03, distance from the logic they join)
   :header-rows: 1
   :widths: 22 22 16 20 20

   * - Cell
     - Master
     - Joins
     - 120 MHz
     - 140 MHz
   * - ``spare_8_flop_0``
     - ``sg13g2_sdfrbp_1``
     - filter
     - 57.0 um
     - 72.2 um
   * - ``spare_8_mux2_0``
     - ``sg13g2_mux2_2``
     - filter
     - 53.2 um
     - 69.2 um
   * - ``spare_8_or2_0``
     - ``sg13g2_or2_2``
     - filter
     - 52.3 um
     - 68.4 um
   * - ``spare_8_buf_0``
     - ``sg13g2_buf_8``
     - filter
     - 54.6 um
     - 70.3 um
   * - ``spare_16_and2_0``
     - ``sg13g2_and2_2``
     - status bit
     - 54.5 um
     - 98.2 um
   * - ``spare_16_or2_0``
     - ``sg13g2_or2_2``
     - status bit
     - 51.7 um
     - 96.3 um

The filter's distances are to the centre of the twelve correction registers, the status bit's to
``m_axis_tdata[13]``. In both grades module 8 is the nearest module to the loop filter and module 16 the nearest
other module to the output register, since the filter sits at the band's west end and the output unit at its east
end, 1.6 mm apart. The strong buffer of module 8 drives the flag across the band.

The flag takes its clock from a leaf of the timing gate's tree, its reset from the synchronized reset that the
filter's registers use, and its scan enable from the ``scan_en`` tree, each the nearest net with a load to spare.
It joins scan chain 0 between two registers of the loop filter, so chain 0 grows from 749 to 750 flops in both
grades and the chains stay balanced within one flop.

The base keeps the nets of its reset distribution as dont_touch nets, so that no later repair buffers them. The
stage lifts that flag on the reset net only while the flag's ``RESET_B`` joins it, and sets it again.

.. list-table:: Connections of the flag
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - 120 MHz
     - 140 MHz
   * - ``CLK``
     - ``clknet_leaf_1__00559_``, 8 loads
     - ``clknet_leaf_5__00559_``, 8 loads
   * - ``RESET_B``
     - ``net12734``, 7 loads
     - ``net6840``, 8 loads
   * - ``SCE``
     - ``net5341``, 6 loads
     - ``net4945``, 7 loads
   * - ``SCD``, ``Q``
     - after ``u_timing.correction[2]``, before ``u_timing.proportional[4]``
     - after ``u_timing.integrator[3]``, before ``u_timing.integrator[5]``

The touched nets lose their wires and are routed again on Metal1 to Metal3 only (``tools/eco_route.tcl``). Every
other routed net is made special for the detailed route, so the router takes its wire as fixed and works around
it. Without that it ripped up and moved 491 nets at 120 MHz and 579 in the grade beside the 20 that the change
touches, 244 and 275 of them clock nets, and took 775 and 901 of the clock rule's two-cut vias with them. An
earlier try that lowered the router's top layer without holding the other nets routed 10,288 nets anew, because
the router reroutes every net that reaches above its top layer. With the nets held, the top layer is Metal3.
After the route the clock rule's via swap runs on the change's own clock net, the only clock net left that is
not special, and then the held nets become ordinary nets again with their wires exactly as in the base. The
metal fill of Metal1 to Metal3 comes off for the routing and goes back with the base's rules, while Metal4, Metal5
and TopMetal1 keep the base's fill.

``make eco-nets`` compares the ECO's DEF with the base's net by net. It fails when any net other than the
change's own (the new nets and those whose pins changed) has different wiring, or when the clock nets hold fewer
two-cut vias than in the base.

.. list-table:: Routing of the change (run e03)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Nets of the change
     - 20
     - 20
   * - Other nets with changed wiring
     - 0
     - 0
   * - Two-cut vias on clock nets, base and ECO
     - 12,600 and 12,603
     - 13,049 and 13,051
   * - Changed masks
     - 5 (Metal1 to Metal3, Via1, Via2)
     - 7 (Metal1 to Metal4, Via1 to Via3)

Five masks change at 120 MHz: Metal1 to Metal3, Via1 and Via2, which the new and touched wires and the fill put
back on Metal1 to Metal3 need in any case. The grade adds Via3 and Metal4 (two cuts and three shapes, 1.6 um2).
They come from ``spare_16_low_1``, the tie net of module 16 that the used spares' inputs leave. The base routes it
with a 7.6 um hop on Metal4, and the router takes the whole net up again on Metal2 and Metal3 once a pin leaves it.
Trimming such a net at the pin it loses, instead of routing it again, would keep the grade at five masks as well.

The change moves no slack of either mode at any corner by more than 0.2 ps in the sign-off's timing (run e01).
The worst new path runs from the filter's registers through the filter's sum and the clamp test into the spare
OR gate, multiplexer and the flag. In the flow's own extraction it starts at ``u_timing.proportional[0]`` with
1.950 ns of slack at the slow corner at 120 MHz, and at ``u_timing.integrator[4]`` with 1.077 ns in the grade
(run e03). The flag's run across the band is not the worst path into ``m_axis_tdata[13]``.

The mask check (``make eco-masks``) XORs the base's GDS with the ECO's layer by layer. It passes a difference
only on the metal and via masks (Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, with
every purpose of each) and fails on any other layer, or on one that the kit's layer table lacks. The table's own
order is no guide, because it lists front-end masks such as PLDD and isoNWell after Metal1. The check was seen
failing on a copy of the ECO's GDS with one inverter moved by a site (``make eco-masks-fault``), with
differences on Activ, GatPoly, Cont and pSD, and on a box added on PLDD and on isoNWell (``make
eco-masks-layers``).

Before the stage runs, ``make eco-base-check`` compares the base's final DEF, and its GDS where the hash file
lists one, with release 1.4's hashes, whichever folder ``ECO_BASE_120`` or ``ECO_BASE_140`` names. A base built
at 3 threads fails it, since the release is built at 8.

Noise spacing and density windows (release 1.6)
-----------------------------------------------

A second step, ``eco/stage/noise_spacing.tcl``, runs on the ``phase_limit`` step's layout, which must equal
release 1.5's ECO DEF (``signoff/phase_limit_def.sha256``). It first widens the trunk drivers' taper pieces where
the router's rule check allows it. It then judges every signal net with 1 fF of coupling or more as the routing
stage's last noise pass does, every neighbour switching at once, and routes each net at 0.95 of its curve or more
again under ``noise_spacing`` (twice the spacing on Metal2 to Metal5) with every other net held, as the change's
nets are routed. The fill of Metal1 to Metal5 comes off for each round and goes back with the base's rules
before the next judgement, because it adds to the nets' extracted capacitance. The rounds stop when no net
without a rule is over the share, after three at most, and the report lists every net still over it.

The refill moves the fill of every metal across the block, and Metal2 comes near the kit's 25% in one 800 um
window. ``eco/stage/metal_windows.py`` measures each window of the GDS as the kit's density deck places them, and
``eco/stage/metal_mend.tcl`` fills each Metal2 window under 25.3% again at 0.45 um spacing, the kit's 0.42 um and a
little, in place of the base's 0.6 um. ``make eco-density`` then judges every window of Metal1 to Metal5.

``make eco-nets`` accepts three kinds of change beside the change's own nets: a net listed by the step, carrying
``noise_spacing`` and standing in its report at the share or more, and a clock net whose wiring is the base's with
``TAPER`` keywords taken out. The figures are in the release notes of 1.6 and in runs e06 and e07.


Not checked
-----------

* Two of the kit's density rules. With the metal fill every metal meets its global bounds, but the chip-wide
  minimums of Activ (32.5% against 35%) and TopMetal2 (the chip's layer, empty in the block) fail at the block, so
  the density deck runs on its own (runs r15 and r20) and not in the default sign-off. The metal windows are
  judged on the ECO layouts by ``make eco-density``; the base layouts of the 140 MHz grade miss ``M2Fil.h`` in one
  window (24.15%).
* The fill's capacitance in the sign-off's timing, which its extraction leaves out. The flow's extraction counts
  it, about 6% of the wire capacitance, and the hand-off SPEF carries it.
* The inside of the SRAM macros, which are the kit's black boxes in DRC and LVS.
* Glitches beyond the noise analysis of ``make crosstalk``. It leaves out the propagation of a glitch through
  the gates behind its receivers, the shape of the glitch along the victim's wire (every receiver sees the same
  glitch), and switching directions from the testbench. Repeaters are followed to the clock, asynchronous and
  scan pins they serve, but no other gate is, and a glitch passed on by a repeater is not added to the next net's
  own. The functional mode still judges the ``SCD`` pins as data, which overstates it. The holding resistance
  is the highest large-signal one over the glitch's range, applied to the whole glitch, which overstates wide
  glitches behind weak drivers. The receivers outside the block, at the output ports, are not judged, and the SRAM
  pins are judged by a static margin.
* Glitch power and dynamic IR drop. Electromigration is checked against the kit's average limits only, since the
  kit gives no RMS limit, as the integration notes state.
* Scan capture as a timing mode of its own, and scan-shift timing at the chip level. Only the functional mode is in
  the path tables above.
* The project's extraction differs from the sign-off's, mainly by the fill, and the path tables and wire share
  here rest on it.
* In the session without parasitics the clock tree also loses its wires, so the launch clock arrives earlier and
  with a sharper edge. The data delays compare well, since each counts from the startpoint's clock pin, but the
  slack without wires moves with the clock too and is not a wire share.
* The static IR drop is measured for two feeds only, a 75.6 um TopMetal2 grid and the strap ends alone, as the
  integration notes state.
