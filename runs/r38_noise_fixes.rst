r38: the last noise victims and the grade's scan-shift reset recovery
=====================================================================

Release 1.3 left 8 / 21 data victims (slow / fast) in the 120 MHz macro and 17 / 40 in the 140 MHz grade, and the
grade's scan-shift reset recovery 0.037 ns short of the crosstalk bound on 49 endpoints. This record covers the
fixes at their causes in the global routing and routing stages and the tie placement. Every layout was rebuilt
at 4 threads from the flow of release 1.3. That flow rebuilt at 4 threads gives release 1.3's 120 MHz figures
exactly (8 / 21 victims, the same bounds), so the 1.3 columns below stand for both thread counts. From attempt
8 on the layouts were judged with the analysis of run r37 (design review R47 and R48, the shift mode); the
earlier ones with release 1.3's. Attempt 12 is the flow as committed, and its 120 MHz layout gives the same
figures under the tables regenerated in r37.

Causes and fixes
----------------

The routing stage sized repeaters against noise before its hold repair, and nothing looked at the hold buffers
after it (R45). The sizing, the SRAM input buffers and a new rule, that no cell of size 1 drives an SRAM input,
now run after every hold repair, the last time on freshly extracted wires, with the changed nets routed again.
The routing stage's repairs may not use ``sg13g2_buf_1`` at all, and a hold repair's delay cell on a long run gets
a strong buffer after it, since both hold their nets about as weakly. Attempt 9 showed why: the history read
data of the grade missed the bound by 0.029 ns through two ``sg13g2_buf_1`` cells that the hold repair had sized
down, and its delay cells then drove 60 to 100 fF runs to the output buffers.

The two size-4 buffers of R46 (``u_shift.fine[27]``, ``net11385``) sat on runs of 100 and 120 fF. The split of
long runs below leaves ``u_shift.fine[27]`` at 85 fF behind the same buffer, under its curve, and the last noise
pass reads the holding table at 0.65 V, where the analysis found such victims.

The bus victims were repeated runs of 520 to 1,000 um beside the same 15 to 66 neighbours. Every data run whose
pins span more than 400 um now gets ``sg13g2_buf_8`` repeaters from the wire length repair at global routing,
with every other net held (about 2,000 repeaters on 1,500 runs in each grade). Global routing stays without
overflow, and the spacing rule for loads over 0.2 pF now finds only a handful of runs.

The grade's reset recovery is bounded at 4.0 ns from the clock's mean arrival, which itself takes 0.2 ns of the
doubled coupling (1.929 ns nominal, 2.129 ns under the bound, release 1.3). The distribution's own part, ten
``sg13g2_buf_16`` stages, took 0.100 ns more, most of it on the trunk nets ``rebuffer6926`` and
``rebuffer12631`` (0.161 to 0.222 pF and 0.167 to 0.200 pF). The trunk, every net that drives another buffer of
the distribution, is now spaced at any span (136 to 205 nets), and the distribution's nets are kept from the
later repairs. Before that, the routing stage's hold repair put an ``sg13g2_buf_1`` on the trunk's root for the
removal check from ``scan_mode`` and a setup repair another ahead of the multiplexer, which together cost
0.30 ns. An attempt to rebuild the distribution as one tree by the design repair gave a chain of eleven stages
and was dropped.

Tied SRAM inputs
----------------

The 1,032 tied mask inputs of the SRAMs each have a tie cell of their own, which legalization had put up to
52.6 um from the pin (``net10285``, 50.0 um, was the victim of R46). The placement stage can bring every one
within 14 um, the nearest a tie's output gets past the halo's cut rows (9.6 to 12.4 um), and ``make ties``
counts them: on the release 1.3 layout of the grade it fails with 633 beyond 14 um. With the ties beside the
pins before the clock tree, though, the tree builder gave every register's clock about 0.3 ns more insertion
(latency 1.04 to 1.94 ns against 0.73 to 1.65 ns on the same placement without them), which took the reset
recovery of both grades below the bound (attempt 10: -0.075 ns at 120 MHz, -0.066 ns in the grade). Brought in
after the tree, 27 ties found no site within reach. The setting ``sram_tie_reach`` is therefore 0 in attempt 12,
which leaves the ties to the repair as in release 1.3, and the check says that it did not judge them. One such
tie net is a victim in the grade (``net10819``, 0.222 V against 0.216 V).

Stale congestion markers
------------------------

The router writes the markers of an earlier global route into the report of a later route that stored none
(GRT-1279). The spacing release read that report, released the same nets over all three rounds and failed the
stage with a route that had no overflow. The markers are now cleared before each route again. Release 1.3's note
that spacing the reset distribution's long nets overflowed one edge after three releases may have been this.

Reset recovery after the clock rule
-----------------------------------

With the clock rule merged, the clock's mean arrival under the bound grew to 2.022 ns and the 120 MHz macro's
shift recovery fell to -0.011 ns on 19 reset pins. Timing the worst path at nominal and doubled coupling on the
same layout shows where the bound goes: 0.197 ns to the clock's mean arrival and 0.050 ns to the distribution,
0.032 ns of it on the first three trunk nets (83 to 165 fF nominal). The larger part is the depth. The tree
stage's repairs had grown the distribution into a chain of eleven ``sg13g2_buf_16`` stages after the
multiplexer, 0.13 to 0.18 ns each.

.. code-block:: text

   rebuffer6912/X (sg13g2_buf_16)   6 loads   0.141 pF  0.162 ns nominal   0.165 pF  0.176 ns under the bound
   rebuffer7066/X (sg13g2_buf_16)   2 loads   0.057 pF  0.142 ns nominal   0.070 pF  0.153 ns under the bound
   rebuffer6910/X (sg13g2_buf_16)   7 loads   0.051 pF  0.141 ns nominal   0.056 pF  0.143 ns under the bound

The global routing stage now takes out every buffer of the distribution that another of its buffers feeds,
where the joined net stays within 10 pins and 0.12 pF after placement, the lightest of each net first. That
took out 436 buffers in the 120 MHz macro and 331 in the grade, and the 120 MHz chain has eight stages. The
nets that it leaves are longer (up to 19 loads and 0.21 pF), and they are spaced and kept as before.

The grade's last bus victims (``net14591``, ``net14622`` and the scan input run ``net13101``) were repeaters of
the split runs that later repairs had sized down from ``sg13g2_buf_8`` to ``sg13g2_buf_4``. Those repeaters are
now kept, and the noise passes may still size them up.

Attempts
--------

.. list-table:: Attempts (victims in the functional mode, slow / fast; bounds in ns)
   :header-rows: 1

   * - Attempt
     - Change
     - 120 MHz
     - 140 MHz
   * - 1.3
     - release 1.3's flow
     - 8 / 21; shift +0.200
     - 17 / 40; shift -0.037 (49)
   * - 1
     - SRAM ties beside the pins in the placement stage
     - 3 ties out of reach
     - 4 ties out of reach, soft blockages in the way
   * - 2
     - noise pass after every hold repair, SRAM ties, trunk spacing, repeater-to-repeater runs split at 400 um
     - 6 / 10; shift -0.002, hold -0.002
     - not run
   * - 3
     - split runs exclude the reset distribution, strong repeaters, hold guard, last pass at 0.65 V
     - 3 / 14; hold -0.004
     - tie 38 um from its register
   * - 4
     - every data run split, tie placement twice
     - 4 / 4; shift +0.087
     - 4 / 3; setup -0.029 (1), shift -0.088 (1)
   * - 5
     - crosstalk repair after the repair on extracted wires
     - 4 / 3; shift +0.090
     - 14 / 10; setup -0.046 (4), shift -0.099
   * - 6, 7
     - last pass at 0.085 ns and gates buffered
     - 12,641 and 5,041 cells changed, stopped
     - stopped
   * - 8
     - order of 4 again, no ``sg13g2_buf_1`` in the repair on extracted wires
     - 4 / 4, shift 0 / 1
     - 6 / 4; setup -0.029, shift -0.088
   * - 9
     - no ``sg13g2_buf_1`` in any routing-stage repair, reset nets kept
     - tie 32 um from its register
     - 15 / 6; setup +0.150, shift -0.002 (4), hold -0.002
   * - 10
     - delay cells buffered, 0.07 ns hold kept, ties never over their register
     - 2 / 1, shift 1 / 0; shift -0.075 (168)
     - 8 / 7, shift 1 / 3; shift -0.066 (21)
   * - 11
     - SRAM ties off (``sram_tie_reach`` 0), their nets still kept
     - 3 / 4 (+16 tie nets of up to 178 fF into SRAM mask pins); shift +0.179
     - stopped
   * - 12
     - SRAM ties left to the repair as in release 1.3
     - 3 / 4, shift 0 / 0; shift +0.093
     - 3 / 1, shift 0 / 1; shift +0.122
   * - 13
     - repeaters of the split runs ``sg13g2_buf_16``
     - 4 / 4; hold -0.009, 1,014,279 um2, dropped
     - stopped
   * - 14
     - flow of the clock rule's merge, reset distribution made shallower
     - 3 / 3 + 1 tie net, shift 0 / 0; shift +0.046, setup +0.468, hold +0.057
     - not run
   * - 15
     - as 14, split runs' repeaters kept
     - 4 / 4, shift 0 / 0; shift +0.043, setup +0.582, hold +0.052; 57,806 cells, 955,024 um2
     - 9 / 7 + 1 tie net, shift 0 / 0; shift +0.132, setup +0.081, hold +0.047; 58,431 cells, 970,007 um2
   * - 16
     - last noise pass judges each driver as the analysis does, 0.95 of the curve
     - 0 / 0, shift 0 / 0; shift +0.041, setup +0.582, hold +0.052; 57,822 cells, 958,749 um2
     - 1 / 1 + 1 tie net, shift 0 / 0; shift +0.139, setup +0.079, hold +0.047; 58,444 cells, 974,150 um2
   * - 17
     - as 16, victims judged again after their nets are routed again
     - 0 / 1, shift 0 / 0; shift +0.042, setup +0.580, hold +0.052; 57,826 cells, 959,420 um2
     - 0 / 0 + 1 tie net, shift 0 / 0; shift +0.142, setup +0.081, hold +0.047; 58,446 cells, 975,245 um2
   * - 18
     - size-16 drivers over their curves split by a second size-16 buffer
     - failed, then found no driver that it could split (every one kept), stopped
     - not run
   * - 19
     - as 18 with the kept driver released for the split (``noise_victim_split`` 1)
     - 0 / 1, shift 0 / 0; shift +0.046, setup +0.589, hold +0.052; 57,848 cells, 960,485 um2; 24 runs split, dropped
     - not run

Attempts 14 and 15 were built at 4 threads from the merge of the clock rule. Its own build at 8 threads gave
-0.011 ns (19 ends) and 2 / 1 victims at 120 MHz, and +0.054 ns with 7 / 2 victims (2 / 1 in shift) in the
grade, with 58,263 and 58,787 cells (971,424 and 983,844 um2, counted the same way, without fill and SRAMs).
The victims of both do not include the
clock leaf into an SRAM BIST clock pin, which belongs to the clock rule. The victims moved rather than fell:
what remains are runs of 80 to 160 fF behind ``sg13g2_buf_8`` and ``sg13g2_inv_8`` with 14 to 56 neighbours
switching together, and register outputs of 45 to 95 fF, all within 0.01 to 0.06 V of their curves. Against
the merge's build the shift victims went (the grade's 2 / 1 to 0 / 0), and the functional ones grew. The
register skew of these builds is 0.151 / 0.058 ns (120 MHz) and 0.148 / 0.050 ns (grade), against 0.133 / 0.055
and 0.132 / 0.044 ns in the 8-thread build of the merge. The share of the thread count and of the changed
routes in that was not separated. No EM run was made on these layouts.

The last noise pass left those ``sg13g2_buf_8`` and ``sg13g2_inv_8`` runs because its own figure was lower
than the analysis's. On ``net2999`` (120 MHz) it read 0.683 kohm from the holding table at 0.65 V and 142 fF
extracted, 0.097 ns against its 0.12 ns, where the analysis read 1.0 kohm and 158 fF, 0.158 ns. The analysis
adds the net's own wire resistance (0.32 kohm on ``net2999``) to the holding resistance and scales the wire
capacitance by 1.12 at the slow corner and 0.88 at the fast one, as the hand-off parasitics are. A lower time
constant over every cell was not tried, since at the analysis's values about 2,450 more buffers and inverters
lie between 0.075 and 0.12 ns, nearly all of them well under their curves.

Victims judged as the analysis judges them
------------------------------------------

From attempt 16 on, the routing stage's last noise pass also judges every buffer, inverter and register output
with more than 10 fF of coupling as the analysis does. It takes each neighbour's coupling from the extraction
and its sharpest edge from the timer, and sums their parts into the victim's RC at both corners and both
levels. The holding resistance climbs the table to the excursion of the glitch's own peak, with the wire
resistance added, and the capacitance is scaled as above. The glitch is set against the lowest curve of the
net's receivers at the next wider grid width, or 20% of the supply at an SRAM pin. Every neighbour switches at
once here and the edges are the fast corner's at both corners, so this reading lies 5 to 15% above the
analysis's, which times the neighbours apart. On attempt 15's 120 MHz route it put the six victims that the
analysis found at 1.003 to 1.078 of their curves at 1.06 to 1.23, and about 110 drivers over 1.0 in all.

A driver at 0.95 of its curve or more (``noise_victim_share``) is made stronger. A buffer or inverter takes
the next size up under the same hold guard as the other noise passes. A register gets an ``sg13g2_buf_8``
beside its output, which leaves it only a short stub, where the output has 0.2 ns of setup slack. About 7,500
drivers are judged in each grade, and 204 (120 MHz) and 218 (grade) were changed, 13 to 16 of them registers.
Drivers that are already ``sg13g2_buf_16`` or ``sg13g2_inv_16`` are left (but see attempt 19 below).

Routing the changed nets again moves their neighbours. In attempt 16 that left a register output
(``u_posterior_mem.rdata[80]``, 60 fF behind ``sg13g2_sdfrbpq_1``, 0.615 V against 0.537 V) and an
``sg13g2_buf_8`` run (``net14601``, 101 fF, 0.638 V against 0.627 V) over their curves in the grade. The pass
had not changed either, and on the final route it reads them at 1.21 and 1.14. Attempt 17 judges the victims
once more after that route and routes the nets that it changed again (58 cells and 509 nets in the grade).

.. list-table:: Attempt 15 against attempt 17 (victims slow / fast; bounds under the doubled coupling, in ns)
   :header-rows: 1

   * - Figure
     - 120 MHz, 15
     - 120 MHz, 17
     - 140 MHz, 15
     - 140 MHz, 17
   * - Data victims, functional mode
     - 4 / 4
     - 0 / 1
     - 9 / 7 + 1 tie net
     - 0 / 0 + 1 tie net
   * - Victims, shift mode
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Setup, functional, slow
     - +0.582
     - +0.580
     - +0.081
     - +0.081
   * - Setup, scan shift, slow
     - +0.043
     - +0.042
     - +0.132
     - +0.142
   * - Hold, fast
     - +0.052
     - +0.052
     - +0.047
     - +0.047
   * - Register skew, slow / fast
     - 0.151 / 0.058
     - 0.142 / 0.046
     - 0.148 / 0.050
     - 0.140 / 0.048
   * - Standard cells placed
     - 57,806
     - 57,826
     - 58,431
     - 58,446
   * - Cell area (um2), utilization
     - 955,024, 61.3%
     - 959,420, 61.5%
     - 970,007
     - 975,245, 62.1%

The pass costs about 4,400 and 5,200 um2 (0.5%), and the hold and crosstalk bounds stay where they were. Detailed
routing and antennas are clean in both grades, and ``make ties`` passes. The victims left are the clock leaf
into ``A_BIST_CLK`` of an SRAM in the 120 MHz macro, which belongs to the clock rule, the SRAM tie net
``net10281`` in the grade, and in the 120 MHz macro one run behind an ``sg13g2_buf_16``:

.. code-block:: text

   u_lane[5].u_node.edge_out[4]  sg13g2_buf_16  func  fast  high  154.0 fF  0.5 kohm  24 of 30  0.637 V  curve 0.625 V  hold

The pass leaves every ``sg13g2_buf_16`` and ``sg13g2_inv_16``, since they have no larger size, and this run
went over its curve when the second round routed its neighbours again (attempt 16 had no victim at 120 MHz).
Attempts 18 and 19 gave such runs a second ``sg13g2_buf_16`` at the middle of their loads. The first form
failed on the repeaters of the split runs, which are kept from changes, and then skipped them all. Attempt 19
split 24 runs, but ``u_lane[5].u_node.edge_out[4]`` kept 152 fF and stayed over its curve (0.650 V against
0.634 V). Why the buffer left the run its length was not found (its loads include the scan input of a
register in another lane). The split stays in the flow behind ``noise_victim_split``, which is 0, and such a run needs a
repeater placed by the coupled length instead. Attempts 16 and 17 changed the routing stage alone
(the earlier stages were rebuilt from the same inputs at 4 threads, but their layouts were not compared with
attempt 15's), and the register skew fell by 0.008 to 0.012 ns in both grades. The later routes seem to move
the skew by that much. How much of the gap to the 8-thread build of the clock rule's merge (0.132 ns slow in
the grade) comes from the thread count was not measured here.

Result
------

.. list-table:: Release 1.3 against attempt 12 (victims slow / fast; bounds in ns, nominal in brackets)
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.3
     - 120 MHz, r38
     - 140 MHz, 1.3
     - 140 MHz, r38
   * - Data victims, functional mode
     - 8 / 21
     - 3 / 4
     - 17 / 40
     - 3 / 1
   * - Victims, shift mode
     - not judged
     - 0 / 0
     - not judged
     - 0 / 1
   * - Setup, functional, slow, x2
     - +0.796 (+1.602)
     - +0.668 (+1.568)
     - +0.023 (+0.448)
     - +0.124 (+0.395)
   * - Setup, scan shift, slow, x2
     - +0.200 (+0.478)
     - +0.093 (+0.323)
     - -0.037 (+0.266), 49 ends
     - +0.122 (+0.328)
   * - Hold, fast, x0
     - +0.010 (+0.115)
     - +0.002 (+0.114)
     - +0.029 (+0.107)
     - +0.030 (+0.113)
   * - Clock skew, slow / fast
     - 0.118 / 0.064
     - 0.107 / 0.080
     - 0.157 / 0.091
     - 0.117 / 0.065
   * - Standard cells placed
     - 56,546
     - 57,937
     - 56,200
     - 58,796
   * - Cell area (um2), utilization
     - 931,373, 59.5%
     - 966,547, 60.8%
     - 939,504, 59.8%
     - 982,516, 61.4%

Global routing ends without overflow and detailed routing and antennas are clean in both grades. The growth is
the split of long runs (about 2,000 ``sg13g2_buf_8``), the repeaters sized up after the hold repairs (about 650
in the last pass), the delay cells' buffers (60 to 150) and the SRAM drivers sized up (about 300); the two
causes were not built apart. The 120 MHz macro's shift recovery is lower than in 1.3, because its clock arrives
0.085 ns later at the reference register and its reset path is 0.030 ns longer (1.784 against 1.754 ns from
``rst_n``); it stays 0.09 ns inside the bound. The 120 MHz hold bound is at +0.002 ns on an output port
(``phase_corr[10]``).

The victims left are segments of 80 to 150 fF behind ``sg13g2_buf_8`` and ``sg13g2_inv_8`` repeaters, with 13 to
46 neighbours switching together, one ``sg13g2_a22oi_1`` of 23 fF, the SRAM tie net above and, in the grade's
shift mode, a 79 fF run behind an ``sg13g2_buf_4`` into a scan input. Spacing only the segments that the analysis
names, by their names, was not tried: most are generated names that the next build gives to other nets.

.. code-block:: text

   glitch of 0.727 V, 0.045 ns on net14032 into rebuffer2390/A (combinational, curve 0.644 V) at the fast corner in the functional mode, hold
   glitch of 0.737 V, 0.059 ns on net13101 into u_history_mem.hist_rdata[33]$_DFF_P_/SCD (flop_data, curve 0.687 V) at the fast corner in the shift mode, hold

Not run or not checked
----------------------

No sign-off run was made; these figures come from ``make final views crosstalk ties path_report clock_report`` in
the build folders of this work, and the EM, scan, lane and view checks were not run on these layouts. The
noise tables were not regenerated here. The clock rule of the same release was not merged into these builds,
and the tree builder's response to it will move the clock's mean arrival that the reset recovery is bounded
from. The SRAM tie placement is kept behind its setting; the way to keep the tree builder's SRAM clock branches
clear of the ties was not found.

Attempts 16 and 17 were built with the same targets (``make -k`` from attempt 16's 120 MHz build on), and the
views of both grades passed. The grade's build of attempt 16 stopped at the crosstalk check, so its ties,
path and clock reports were not made. No EM run was made on these layouts either. The pass's reading was
compared with the analysis's only on attempt 15's six victims of the 120 MHz macro and attempt 16's two of the
grade. ``make crosstalk`` still ends open in both grades, on the victims named above. The 120 MHz build folder holds
attempt 19's layout and the grade's attempt 17's, so the 120 MHz figures of attempt 17 above come from its
build before attempt 19 replaced it.
