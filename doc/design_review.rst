Design review
=============

The plan was reviewed before any design work, by working concrete cases through it and recomputing its budgets
against the targets. Every fault that could be shown with a failing case is listed below, with its severity, the
fix that the specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration beat sent at the first edge after ``rst_n`` rises is lost, since there is no TREADY and the
       synchronizer releases the logic at the third edge. The rest of the packet is then parsed from the wrong
       byte, so the caps, background or gains land in the wrong fields. The same happens when reset or BIST ends
       inside a packet.
     - high
     - Packets have a 0xA5 header and a fixed length of eight beats, and a short, long or headerless packet is
       discarded whole and flagged. The first accepted beat is defined as the one sampled at the third edge after
       ``rst_n`` rises or ``bist_en`` falls.
     - Bench runs ``reset_packet`` and ``reset_slot``: reset in mid-packet, at a packet boundary and in
       mid-traffic, with a configuration beat or a slot at the first, second and third edge after reset ends.
       Either the defaults or the whole packet apply, never a shifted one. Model test
       ``test_reset_packet_is_not_applied_shifted``.
   * - R2
     - The macros' input hold is about 1.05 ns at the slow corner and 0.41 ns at the fast one, against a flop
       clock to output of 0.35 and 0.15 ns. With the SRAM clock pins as ordinary sinks, several hundred macro
       pins fail hold at both corners.
     - high
     - The SRAM clock pins take a shorter branch of the tree, about 0.8 ns early at the slow corner, which also
       adds slack to the read paths. The hold left over is repaired at both corners.
     - Layout run r07, in which the SRAM clock pins lead the registers by 0.79 to 0.84 ns at the slow corner
       and hold is met at both corners after routing. The sign-off's hold items in func at both corners.
   * - R3
     - The caps were not clamped. An iteration cap of 21 over three rounds runs past the start of the timing pass,
       so ``phase_corr`` is sent stale, and a round cap of 0 divides by zero. The only guard acted when the output
       began, after the output already needed the memory.
     - medium
     - The round cap is clamped to 1 to 3 and the iteration cap to 1 to 18. The scheduler starts an iteration
       only if it ends in time for the timing pass and the output's first read.
     - Bench run ``caps`` with (rounds, iterations) of (0, 18), (3, 0), (3, 1), (7, 18), (3, 19) and (3, 31).
       The latency stays 12,160, the correction is fresh and the output equals the model.
   * - R4
     - Read literally, round 1 took T/768 as λs, which is λs + 2λb, and later rounds took the pulse-class mean
       m1, which is λs + λb. At λs = 1 and λb = 0.5 a one-photon slot got an LLR of +2 quarter steps instead of
       0, and a model written from the same text would agree.
     - medium
     - Round 1 takes λs = T/768 − 2λb. Later rounds take λb = m0 and λs = m1 − m0, each held within its bounds.
     - Model tests ``test_table_against_poisson_llr`` and ``test_one_photon_llr_at_r4_point`` at (λs, λb) of
       (1, 0.5), (2, 0.1) and (0.5, 0.5). Every bench run compares the decoded words, which follow from the
       tables, with the model's.
   * - R5
     - A configured background four times too high drives λs below zero. Held at 1/256, it makes every LLR 0
       and every decision "no pulse", the syndrome stop fires after one iteration, and the status word reports
       success with 512 zero bits.
     - medium
     - The round-1 background is held to at most T/3072, so λs stays at least the mean count per slot, and the
       status word's ``bound`` flag reports a mean held at a bound.
     - Model test ``test_background_four_times_too_high`` and bench run ``background``. The ``bound`` flag is
       set, and decoding succeeds or the status word has ``decoded`` clear.
   * - R6
     - At 16 lanes, writing back half a block without rotation overwrote positions that the second pass still
       had to read, and nothing could write the posterior bits of ``u_post2`` and ``u_post3``.
     - medium
     - At 16 lanes each block is read once and written once, whole, with two rows of minimum state per lane. A
       layer takes 4d + 7 cycles and an iteration 864, and the iteration cap falls to 9. This variant is built
       only if the first synthesis at 32 lanes lands far from the planned size.
     - The 16-lane variant is not built, as the specification states under Lane count.
   * - R7
     - The macros forbid any access at the edge before and after ``A_BIST_EN`` changes, and that pin has no
       timing arc. Raising ``bist_en`` during a layer switched it in the cycle of a functional read. A
       ``bist_dout`` latency of two cycles cannot be met, because the port register, the macro, the read
       register and the output register make four.
     - medium
     - Every functional enable is forced low a cycle before ``A_BIST_EN`` rises, and ``A_BIST_EN`` falls a cycle
       before the functional reset is released. The memory test controller keeps ``bist_men`` low around a change
       of ``bist_en``. ``bist_dout`` is sampled four edges after the read is sampled at the port. The constraints give
       ``A_BIST_EN`` a setup and hold check at each macro and time the functional enables' clear through the
       enable registers' clear pins (specification, Clocks, resets and port timing).
     - Bench run ``bist``: BIST entered and left during a layer, with a slot at the first accepted edge after,
       and a write and read of every macro checking the latency. The assertion ``no_access_near_bist_switch``
       in each SRAM wrapper. ``make path_report``: the worst setup and hold of both timed paths, failing where
       either has none.
   * - R8
     - The plan counted two added layer-loop stages as affordable in cycles, but each also lengthens the layer
       turnaround, which is 7 against the limit of 8. Two stages would make it 9.
     - medium
     - One stage of headroom, kept for the shift network. A second needs S6 and S7 merged.
     - The scheduler's assertions ``layer_turnaround`` and ``edge_turnaround`` (at most 8 edges from a layer's
       last read to its first write) in every bench run, ``workload`` and ``caps`` among them.
   * - R9
     - With lane m at edge bits 6m to 6m + 5, the south-west lanes (16 to 23) had no edge macro in their stack
       and took 64 bits each way from the diagonal and east stacks, through the corridor that carries the shift
       network.
     - medium
     - Bits 0 to 47 of each edge macro serve the lanes of its own stack, and bits 48 to 63 of all three serve the
       south-west lanes, registered once where they enter the corridor.
     - Layout runs r03 to r06 (congestion at global route) and ``make corridor`` (edge-memory nets across the
       corridor), recorded in r08.
   * - R10
     - The LLR generator was placed both at the west end of the band and at the center. At the west end its
       output of 32 LLRs runs about 1 mm to the shift network.
     - low
     - The LLR generator sits beside the shift network's input, and only the 64-bit history data travels to it.
     - The floorplan check's item ``llr_beside_shift`` on the placed design (350 um against 497 um in run r08),
       and the placement picture.

   * - R11
     - At full rate the last slot of one codeword and the first of the next are eight edges apart. With every beat
       held to one in eight cycles, a configuration packet can only take the place of slots, and the codeword
       after it arrives short and is dropped. Every configuration change in continuous traffic cost a codeword.
     - high
     - Only data beats are held to one in eight cycles. Configuration beats can come back to back, the packet is
       seven beats (a header and six fields, ``kp`` and ``ki`` sharing one), and it fits the seven edges between
       two codewords. A codeword uses the configuration in force at its last beat.
     - Bench run ``full_rate_packets``: back-to-back codewords with a packet in every gap, each packet applying to
       the next codeword only, no codeword dropped, every interval 12,288 cycles.
   * - R12
     - The plan gave neither the meaning nor the sign of ``phase_corr``. A front end that adds it to its offset at
       every strobe, or that moves the boundary the other way, drives the loop unstable, and the block's tests
       passed either way because they compare the value with the model.
     - high
     - ``phase_corr`` replaces the front end's offset at each strobe. One unit is 1/1024 slot, and a positive value
       moves the slot boundaries earlier.
     - Bench run ``timing_loop``: the testbench's front end starts 100 units off and applies every correction as
       the interface states, and its offset must stay within 12 units of the pulses from the seventh codeword on
       (R21).
       The correction is compared with the model's closed loop at every strobe.
   * - R13
     - With ``bist_men`` low for only one cycle on either side of a change of ``bist_en``, the controller's first
       access reaches the macros in the cycle after ``A_BIST_EN`` changes, where the macros forbid it. The read
       latency leaves no cycle to delay the command in the block.
     - medium
     - The controller keeps ``bist_men`` low at the first three edges that sample ``bist_en`` high and may raise it
       at the fourth, as the interface's BIST sequence gives.
     - Bench run ``bist``: a write sampled at exactly the fourth edge and a read of the same word right after
       it, and the assertion ``no_access_near_bist_switch`` in each SRAM wrapper.
   * - R14
     - A codeword without light (T = 0) holds both means at 1/256, every LLR is 0 and every decision "no pulse".
       The all-zero word meets every check, so 512 zeros left as a successful decode. The bound flag did not help,
       since a good codeword with three background photons sets it too.
     - medium
     - A status flag ``no_pulse`` marks a codeword whose final decisions contain no pulse, and such a codeword is
       reported as not decoded.
     - Bench run ``extremes``: a dark codeword between good ones, and a good codeword with three background
       photons, which is decoded with the bound flag set and ``no_pulse`` clear. Model test
       ``test_dark_codeword_is_not_decoded``.
   * - R15
     - At 16 lanes the plan's layer of 4d + 7 cycles writes the first block at cycle 18 or later, a turnaround of
       9 or more against the limit of 8.
     - low
     - At 16 lanes S6 of rows 0 to 15 starts while rows 16 to 31 finish S5, which gives a turnaround of 8 and a
       layer of 4d + 5 cycles, with no stage in reserve.
     - The 16-lane variant is not built. The specification's Lane count section gives the schedule, and the
       turnaround assertion and a run at the caps would cover it.
   * - R16
     - The outline was fixed at RTL freeze, but no limit held it, so a later layout could grow the die unnoticed.
     - low
     - The locked limits carry the frozen die, 2,006.4 by 1,345.68 um, as a goal of at most 2,700,000 um².
     - The sign-off's goals item ``die_area_um2`` in every full run from r19 on.
   * - R17
     - The plan placed lanes 8k to 8k+7 beside ``u_postk``, but nothing constrained or measured it. On the layout
       of r13 lanes 16 to 23 sat 477 um from ``u_post2``'s pin edge, nearer ``u_post3``, and their write bus was
       52 mm long against 14 to 27 mm for the others.
     - medium
     - Regions along the pin edges were tried and overflowed global routing in every variant, for 2.8 to 26% more
       placed wire, while every write path keeps over 5.8 ns of slack. The specification drops the claim and
       states the measured placement, and each group must stay in its own half of the band.
     - Run r17 and ``make lanes``. Floorplan check item ``lane_groups`` on every placement.
   * - R18
     - Every clock gate's test enable was ``scan_mode``, so in capture every gate was held open. The gating
       enables' logic was never observed, a stuck enable could not be caught by scan patterns, and capture clocked
       registers that the functional logic would hold.
     - medium
     - The test enable is ``scan_en`` (commit ``3931a5b``), so the gates are open while shifting and follow their
       enables in capture. The scan stage ties inferred gates the same way.
     - Floorplan check item ``clock_gate_test_enable``, which traces every gate's test enable to ``scan_en`` and
       fails on the earlier netlist. Scan shift simulation on the final netlist, equivalence with ``scan_en`` at
       0, and both modes' timing in the sign-off.
   * - R19
     - The block was routed without metal fill and its abstract obstructs every layer over the outline, so the
       chip's fill cannot reach inside it, and the kit's density rules had not been run.
     - medium
     - A metal fill stage after the ECO stage fills Metal1 to TopMetal1, and every metal then meets the kit's
       global and window bounds. Activ (32.5% against a global minimum of 35%) and TopMetal2 (the chip's layer)
       stay open at the block and are left to the chip's fill. The density deck stays out of the default deck
       settings, because these two whole-die rules fail at the block whatever it does.
     - Runs r15 and r20: the sign-off's DRC with ``-D decks=signoff/ambleside_fec.density.toml``, before and after
       the fill.
   * - R20
     - The static drop of 0.066% assumed a TopMetal2 strap over every TopMetal1 strap at a 75.6 um pitch, which
       the chip may not provide.
     - low
     - The block's drop is also measured with each TopMetal1 strap fed only at its north and south ends, 0.22% per
       rail, which bounds it for any chip that feeds both ends of every strap. The integration notes require
       that feed and give both figures.
     - Runs r16 and r20: the sign-off's power and IR checks with
       ``-D feed_points=signoff/ambleside_fec.power_ends.toml``.
   * - R21
     - The closed timing loop settled within 9 units in one random model set against the stated 8. The assertion
       ``last_word_written`` had no reset guard and fired before reset from an all-ones start. A stuck low bit of
       a lane's sum, which acts only on a sum of exactly −128, survived the mutants of seed 1.
     - low
     - The settling bound is derived in the specification as 12 units, from the step's remainder and the error
       sum's noise. The assertion is guarded by reset like the others. The ``bist`` run reads back every posterior
       and edge word after a decode whose last write holds −128 in lane 6.
     - Model test ``test_settling_bound`` and ``tests/gen_cases.py --settling 1000`` (largest 11, 99th percentile
       9, median 4). Bench run ``timing_loop`` at 12 units. Mutants at the default draw and seeds 1 to 3.
   * - R22
     - The wire share of the shift network's worst path was counted from the load-pin rows of its timing report
       alone, which leaves out the delay that wire capacitance adds to every driving cell, and came out under 0.1%.
     - medium
     - The share is the path's delay with the extracted parasitics less its delay with pin capacitance only, at
       the slow corner, and is reported for the worst path and for the longest bus.
     - ``make shift_path`` on the final layout, in the implementation notes.
   * - R23
     - The abstract LEF obstructed Metal1 to TopMetal1 over the whole outline, over the TopMetal1 supply pins and
       the edge signal pins too, so a chip router or grid tool could take them as blocked.
     - medium
     - Each obstruction is cut back from every pin shape on its layer by the layer's minimum spacing.
     - ``make views`` (``flow/check_views.py``), which fails on an obstruction that overlaps or crowds a pin and
       failed on all 283 pin shapes of the earlier LEF.
   * - R24
     - The sign-off's extraction leaves the metal fill out, so its slack misses the fill's 6% of wire capacitance.
       At 120 MHz the worst functional path had +1.399 ns by the sign-off and +1.194 ns with the fill counted. At
       the 140 MHz grade's period the difference is a large part of the margin.
     - medium
     - ``make path_report`` times the final layout on the hand-off parasitics, which count the fill, at the slow
       and fast corners, and fails on a negative slack. A grade is closed only when both it and the sign-off
       show no negative slack.
     - ``make path_report`` in every ``make signoff``. Seen failing on the grade's layout timed at 6.5 ns.
   * - R25
     - Mutant ``u_scheduler.decision_word[11]`` inverted survived the bench and had been judged harmless from the
       RTL alone. The bit (slot 32c + 11 of each block column) feeds the class means of rounds 2 and 3, the timing
       error and the ``no_pulse`` flag, so an inversion where the passes read it changes ``phase_corr``, status
       fields or decoded bits in every bench case.
     - medium
     - None needed. As the mutants check inserts it, the inversion also feeds the register's hold path, so the bit
       toggles between loads. Byte 1 of each column is read exactly two cycles after the load, so every pass reads
       the true decision. No port differs in the model or in the differential RTL runs, and the bench has no gap
       here. This is shown by simulation, not proved.
     - Run r23 and ``make survivors``: the model over the twelve bench cases and 384 random codewords, and
       differential RTL runs with controls that are seen to differ.
   * - R26
     - Mutant ``u_timing.slots_valid`` without its reset survived the bench, and none of the bench's resets lands
       while the flag is set.
     - low
     - None needed. The flag loads ``timing_word``, which is 0 in reset, and keeps its own clock gate open, so it
       clears at the first edge in reset. A reset in mid-traffic, with the flag set, changes no port in any cycle.
       The only effect is one more clock edge into a unit that is held in reset.
     - Run r23 and ``make survivors``: eleven resets placed in the timing passes, by ``rst_n`` and by ``bist_en``,
       compared with the unchanged RTL at every port in every cycle.

   * - R27
     - Crosstalk was unbounded while the 140 MHz grade kept 0.226 ns of setup margin with the fill counted, 3.2%
       of its period, across the shift network's parallel buses. About half of the wire capacitance is coupling.
       Timed on release 1.1's layouts with every coupling counted twice, setup fails by 0.493 ns at 120 MHz (16
       endpoints) and by 1.299 ns at 140 MHz (551), and a quiet victim held by its driver peaks at up to 0.74 V
       against 20% of the 1.08 V supply, 86 such victims driving asynchronous reset pins.
     - medium
     - ``make crosstalk`` times both grades with couplings doubled at the slow corner and removed at the fast
       one, and bounds every net's glitch. The layout now puts strong drivers on long weakly driven runs, sizes
       up the repeaters of paths near the bound after routing, and sizes and spaces the reset distribution.
       Both grades then meet the bound's functional setup and every hold, and no net into an asynchronous pin of
       the 120 MHz macro is over the margin. The glitch bound still fails on several thousand data nets in both
       grades, and the grade's scan-shift reset paths miss by about 0.13 ns with couplings doubled. Both stand
       in ``tb/pending``.
     - Runs r29 and r31, and ``make crosstalk`` in every ``make signoff``. Seen failing with the period
       shortened to 7.5 ns at 120 MHz.
   * - R28
     - The block had no spare cells, so a fix after tape-out would need new base layers.
     - medium
     - 78 spare modules in the 120 MHz macro and 81 in the grade, placed before the clock tree, fixed and kept
       do-not-touch, leave every register within 150 um of a module. A trial change inverted ``phase_valid``
       through a spare inverter in metal alone.
     - Run r28: ``make spares`` on both final layouts, seen failing with one module removed, and
       ``make spare_trial``, where the sign-off's ``frozen`` check with ``base_layers`` found no cell changed and
       its equivalence check proved the changed RTL.
   * - R29
     - Electromigration was not analysed. The sign-off measures static drop and power but no current density,
       so neither the grid nor the clock tree, whose trunk nets carry up to 0.34 pF and make two transitions
       every cycle, had been held to the kit's current limits.
     - low
     - ``make em`` solves every rail, strap and via of both supply nets at the sign-off's power and at the slow
       and fast corners', fed at the TopMetal2 grid's points and at the strap ends, and bounds every net's
       average current from its extracted capacitance and workload activity. It fails on any element over the
       kit's average limit. The worst are 12.9% of the limit in the grid and 23.8% in the clock tree. The kit
       gives no RMS limit, and against the average limit as a stand-in the clock trunks reach 282%, so the RMS
       stays open.
     - Run r30 on both grades, and ``make em`` in every ``make signoff``. Seen failing with ``EM_SCALE=0.1``.
   * - R30
     - The 140 MHz grade's outputs leave up to 0.12 ns later than the 120 MHz macro's at the slow corner, and the
       cause had not been read.
     - low
     - None needed. On release 1.1's layouts the latest output of the grade leaves at 3.540 ns
       (``m_axis_tdata``) against 3.412 ns (``scan_out``) at 120 MHz. The ``m_axis_tdata`` registers sit behind
       the output unit's clock gate, whose branch reaches them 0.10 ns later than the registers' mean, and a few
       of them lie further from their port buffers (``m_axis_tdata[12]`` drives 0.147 pF against 0.085 pF). Every
       output still meets its budget by more than 1.36 ns.
     - The output paths of both grades read at the slow corner (run r29).
   * - R31
     - None of the bench's resets lands in a timing pass, so a fault that only such a reset shows would pass the
       bench.
     - low
     - Open. The bench is locked for this release. The differential runs of r23 place eleven resets in timing
       passes and find no port that differs, which covers the two survivors concerned but is not a bench test.
     - Open; ``make survivors`` (run r23) only.
   * - R32
     - ``make signoff-scripts`` reported a failing check as open whenever a row of ``tb/pending`` began with its
       name, and the ``crosstalk`` row covered the whole target. With its reports folder missing,
       ``flow/crosstalk.py`` stopped with exit 1, and ``signoff-scripts`` still printed the check as open and
       ended with exit 0. A crashed session, a missing SPEF or a new setup miss would have passed the same way.
     - high
     - The check is told which kinds of miss stand open (``CROSSTALK_OPEN`` of each grade: setup or hold in a
       mode, glitches into clock or asynchronous pins, glitches into data). It exits with 3 only when it ran in
       full and every miss is of an open kind, the make target then leaves ``reports/crosstalk.open``, and
       ``signoff-scripts`` reports a check as open only with that file and a ``tb/pending`` row of its name. Any
       other failure fails ``make signoff``. ``make em`` works the same way.
     - Run r31. A missing reports folder and a hold miss, which no grade names open, were each seen to fail.
   * - R33
     - Each crosstalk session read the SPEF with one coupling factor, so the capture clock took the factor of
       the launch clock and the data. Setup at x2 made the capture edge late and hold at x0 made it early, and
       both favoured the check. Estimated from the drivers' delay slopes, the grade's worst hold path under the
       bound (+0.011 ns) would fall to about -0.013 ns with its capture branch at x2.
     - high
     - Each session now reads the SPEF twice, for late timing with every coupling counted twice and for early
       timing with none, so setup takes the capture clock at x0 and hold takes it at x2, and the common part
       of the tree is credited as before. Timed so, the 120 MHz layout of r29's attempt 5 missed hold by
       0.097 ns on 20 endpoints, input ports and scan hops. The crosstalk repair after routing now reads the
       parasitics of both corners the same way and repairs hold as well as setup.
     - Run r31 on both grades.
   * - R34
     - ``flow/crosstalk.tcl`` printed the parasitic annotation report and read nothing from it. Each session
       reported 859 unannotated drivers, and a net without parasitics is timed with no wire at all.
     - medium
     - The sessions list the unannotated drivers and fail on any that drives a load. The 859 are the 858 open
       outputs of the spare cells and one tie cell whose net has no load, so none of them is timed wrongly.
     - Run r31, in every crosstalk session of both grades.
   * - R35
     - The kit gives no RMS or peak limit, and ``make em`` reported both without judging them, so ``make
       signoff`` ended with every check passed while the single-cut Via1 at the clock buffers' outputs carries
       up to 282% of its average limit in RMS at the fast corner.
     - medium
     - ``make em`` stays open while the kit gives no RMS limit (exit status 3, as in R32), and ``tb/pending``
       names the item with its worst figure and the limit that would cover it (1.13 mA for one Via1 cut).
     - Run r31; open.
   * - R36
     - The 150 um criterion was measured in a straight line from a register's centre to the mean of its nearest
       module's cell centres, and no document stated the measure. The Manhattan distance to the nearest spare
       flop, which sets the length of an ECO wire, reaches 192 um on the 120 MHz layout, and 407 of 5,997
       registers are over 150 um by it (377 in the grade).
     - low
     - The implementation notes state the measure and give the Manhattan figure. The design keeps the
       straight-line criterion.
     - ``make spares`` (run r28).
   * - R37
     - Without ``--placed``, as CI runs it, ``flow/spare_check.py`` has no list of modules and fails on a
       removed one only when a register falls out of reach. Any one of 33 of the 78 modules can be removed with
       every register still within reach.
     - low
     - None in CI. The final check compares every spare with the placed layout, and the placement stage fails
       when a register lies out of reach.
     - ``make spares`` on the final layout in every ``make signoff``; open in CI.
   * - R38
     - The kit's current limits hold for 11 years at 105 C, and the notes took the fast corner's figures, at
       -40 C, as the bound of the others. The slow corner runs at 125 C, where the kit gives no limit.
     - low
     - None needed for the figures: the worst clock net takes 21.9% of its average limit at the slow corner.
       The integration notes say that the limits are not derated to 125 C and give that factor of four.
     - Run r30.
   * - R39
     - The spare cells were in the flow but in no document, ``runs/`` had no record of the trial, and the
       README still said there was no ``tb/pending``.
     - low
     - The implementation and integration notes' spare-cell sections, run record r28 and the README of release
       1.2.
     - This release's documents.
   * - R40
     - The glitch verdict of release 1.2 took the Liberty's lower slew threshold (20% of the supply) as every
       receiver's margin and the driver's switching slope as its holding resistance. Neither says what a
       receiver takes: at the slow corner ``sg13g2_inv_1`` takes a rising glitch of 0.52 V at 1 ns and of 0.72 V
       at 20 ps, against the bound's 0.216 V for both.
     - medium
     - A noise analysis against immunity curves and holding resistance simulated from the kit's cell netlists
       at both corners (``scripts/characterize_noise.py``, ``flow/noise/``), with the bound kept as a figure.
       On the release 1.2 layouts it fails 143 / 71 and 161 / 56 data victims (slow / fast), none into a clock
       or asynchronous pin.
     - ``make crosstalk``; runs r34 and r35. The victims left stand in ``tb/pending``.
   * - R41
     - The clock tree has no rule designed for it. Only the tree builder's own rule, twice the spacing at the
       minimum width with single cuts, lies on its 15 top nets. The clock buffers' single Via1 cuts and 0.16 um
       Metal1 wires carry up to 255% of the average limit in RMS (run r31), and the clock nets couple to the data
       buses beside them. An independent reading of release 1.3 rated the missing rule high, since the tree's
       target is not met.
     - medium
     - A rule from the tree's structure: trunk nets with 64 or more sinks below at twice the width and spacing,
       leaves over 60 um and every leaf into an SRAM clock pin at twice the spacing, and two-cut vias swapped in
       after routing on every clock net and on 613 of 1,163 driver pins (120 MHz). The EM check traces each clock
       net's charge along its wires. The clock nets over the RMS stand-in fell from 60 to 24 (120 MHz) and from
       99 to 36 (140 MHz) at the fast corner (run r39). What is left sits at the heaviest drivers' pins and stays
       open.
     - ``make em``; run r39; ``tb/pending`` row ``em``.
   * - R42
     - Registers without a reset had ``RESET_B`` tied through one tie cell whose net the repairs buffered across
       the block: 4,258 pins behind buffers, the farthest 2,181.7 um from its tie (release 1.2, 120 MHz), and
       three of the grade's bound victims were such nets.
     - medium
     - Every asynchronous pin held inactive gets a tie cell of its own within 10 um, with no buffer, kept from
       every repair; ``flow/tie_check.py`` measures the tie nets and failed on the release 1.2 layout.
     - ``make ties`` in CI (placed layout) and in ``make signoff`` (final layout); run r34.
   * - R43
     - The current limits of the kit's process specification hold at 105 C, and the timing corner runs at 125 C.
     - low
     - No document of the kit gives a rule to derate them, so the EM check says so and keeps its margins at
       105 C.
     - ``make em``; ``tb/pending`` row ``em``.
   * - R44
     - The spare check in CI had no list of modules (R37), and the trial layout of ``make spare_trial`` had not
       been through DRC.
     - low
     - The check computes the expected modules from the placement grid, the die and the spare settings, and
       fails on a missing grid module or a gap in the numbering. ``make trial_drc`` runs the kit's DRC on the
       trial and the final layout and fails on any marker the final layout lacks; both gave the same 8,194
       markers (SRAM pin grid, and the two whole-die density rules).
     - CI spare step; ``make trial_drc``.
   * - R45
     - The routing stage's repair sizes repeaters against noise before its hold repair, and nothing looks at the
       hold buffers after. ``hold24594``, an ``sg13g2_buf_1`` added there, drives ``net24593`` (14.9 fF) into
       ``A_DIN[30]`` of ``u_post2`` at 0.316 V against the SRAM's 0.216 V (120 MHz, slow).
     - medium
     - The noise sizing and the SRAM input buffers run again after every hold repair of the routing stage, the
       last time on extracted wires, the routing stage's repairs use no ``sg13g2_buf_1``, and no size-1 cell
       drives an SRAM data or control pin.
     - ``make crosstalk``; run r38.
   * - R46
     - The open row first said that every victim left is a bus run behind a size-8 or size-16 repeater. Four are
       not: the hold buffer of R45, size-4 buffers on ``u_shift.fine[27]`` and ``net11385``, and a tie cell into
       an SRAM mask pin (``net10285``, 0.239 V against 0.216 V).
     - medium
     - The split of long runs and the last noise pass, which now judges each driver as the analysis does,
       clear the size-4 buffers. Tie cells beside the SRAM pins slowed the clock tree by 0.3 ns and stay off
       (``sram_tie_reach``), so the tied SRAM inputs stay open (R49).
     - ``make crosstalk``; run r38; ``tb/pending`` row ``ties``.
   * - R47
     - The curves are convex in log width, so linear interpolation between grid widths reads slightly high:
       ``sg13g2_buf_16`` A at 35 ps takes 1.026 V in simulation against 1.056 V interpolated (fast, falling).
       With simulated values five of the grade's victims go past a curve with every aggressor at once; the
       window test clears all five.
     - low
     - The curve is read at the lower grid value around a width, on a grid of 13 widths from 0.02 to 20 ns, and
       ``make noise_tables_check`` simulates a sample of cells at the midpoints and fails where a curve lies
       below the reading (R54 adds a margin).
     - ``make noise_tables_check``; run r37.
   * - R48
     - A combinational receiver whose output reaches ``RESET_B`` pins through repeaters is judged as data, with a
       capture window, while an asynchronous pin must be judged at any time. ``rebuffer7028`` (``sg13g2_buf_16``)
       drives the reset pins of ``u_llr.llr_table[48..93]``; with the curves scaled by 0.15, ``net6917`` goes 1.23
       times over its curve and passes as outside the capture window.
     - low
     - The analysis follows repeaters, and since R50 every gate that passes a glitch under the mode's constants,
       to the clock and asynchronous pins they serve, and judges those nets at any time.
     - ``make crosstalk``; run r37.

   * - R49
     - ``make ties`` passed without judging the tied SRAM inputs, since their placement setting was off: 1,024 of
       the 1,032 lie beyond 10 um of their tie (51.8 um at most) at 120 MHz, and two such nets of the grade reach
       0.98 and 0.97 of the SRAM's margin.
     - medium
     - The check always holds the SRAM inputs to the registers' 10 um. Release 2.0 places a tie of its own for
       each of the 1,032 inputs on the built tree, in row pieces that a 4.5 um halo along the pin edges brings
       back, within 8.7 um of its pin in both grades.
     - ``make ties``; runs r43, r48 and r54.
   * - R50
     - The asynchronous tracing of R48 stopped at the first cell that is not a repeater. Every functional
       ``RESET_B`` pin lies behind the scan-mode reset multiplexers, so the synchronizer outputs were judged as
       data: with the curves scaled by 0.25, ``u_reset_sync.stage2`` went 1.06 times over and passed as outside
       the capture window.
     - medium
     - The analysis follows every gate that passes a glitch under the mode's constants (a multiplexer only on its
       selected input, an AND or OR gate unless another input holds it). The case now fails at 1.12 times over.
       The layout's reset distribution still stops at the multiplexer, so the synchronizer outputs carry no
       spacing rule; they reach 0.28 of their curve.
     - ``make crosstalk``; run r37.
   * - R51
     - In the functional mode, ``SCD`` pins were judged as data though every ``SCE`` is held at 0 there: in the
       grade, three of the failing functional nets failed only at such a pin.
     - low
     - Those pins are left out of the functional mode and judged in shift.
     - ``make crosstalk``; run r37.
   * - R52
     - The rule that no size-1 cell drives an SRAM pin leaves out the SRAM clock pins: an ``sg13g2_inv_1`` leaf
       drives one at 120 MHz and five ``sg13g2_buf_1`` leaves in the grade (0.29 of the margin at most).
     - low
     - Release 2.0 sizes every SRAM clock driver to size 2 at least (``clock_sram_driver_size``), which keeps the
       SRAM leads within their bounds in both grades.
     - ``make clock_report`` item ``sram_drivers``; runs r46 and r54.
   * - R53
     - The clock rule counts a clock gate as one sink, so the short nets into the lane, LLR and BIST gates (151 to
       768 registers below) stay at the default rule.
     - low
     - Open. The nets are two-pin and short, and none is over a limit.
     - ``make em``; ``make crosstalk``.
   * - R54
     - Some curves dip between two grid widths below both values: ``sg13g2_inv_4`` A, rising, reads 0.512 V at
       24 ps and takes 0.509 V in simulation. The midpoint check simulated five sample cells only.
     - low
     - Between grid widths the curve is read 6 mV below the lower grid value, and the sample has nine cells,
       the four with dips among them. The check fails on ``sg13g2_inv_4`` with the margin at zero.
     - ``make noise_tables_check``; run r37.
   * - R55
     - The routing stage's incremental global routes are not checked for overflow: its log reads an overflow of
       116 after one session and 624 tracks in memory before another, where the detailed routes end clean.
     - low
     - Release 2.0 closes every incremental session that the flow opens with its own congestion report, routes
       the signal nets across an edge left over capacity again up to three times, and stops the stage on any
       overflow left (V4 gives what it does not reach).
     - ``tests/route/starved_session.tcl``, seen to stop a scratch build; runs r44 and r54.
   * - R56
     - The ECO round after fill routes its touched nets again without the two-cut vias of the clock rule.
     - low
     - The round stops if a clock net loses its wires there. No clock net is touched on these layouts.
     - ``flow/eco.tcl``, seen to stop on a 120 MHz layout with ``clk_root11996`` listed for routing again.
   * - R57
     - The EM check takes the gated clock nets at the workload's activity, 45.5% for the lanes, where codewords at
       the iteration cap keep the lane gates open about 75% of the time, about 1.28 times the RMS.
     - low
     - ``make em`` takes each gated clock at the larger of its workload activity and its gate's share of open
       edges over two codewords at the caps (lanes 86.9%, more than the 75% estimated here, because every
       round's load of the columns also runs on the lane clock). The check refuses a share table whose lanes
       lie below 18 iterations' 0.75. The clock nets over the stand-in stay open (``tb/pending``, row ``em``).
     - ``make em``, failing on an early-stop codeword's shares; run r46.
   * - C1
     - Change request of release 1.5. The front end cannot tell from the block's outputs whether the loop filter
       clamped the phase correction. A ``phase_corr`` of 2047 comes from a sum of exactly 2047 or from one of
       5,000, and only in the second case has the loop run out of range. The base layers of both grades are
       already on masks.
     - medium
     - Status word bit 13 ``phase_limit``, taken with the filter's update and sent with the codeword whose first
       output word carries the correction. The schedule allows no update while a codeword's words are leaving,
       since the next codeword is accepted no sooner than 12,288 edges after the last, so one register loaded at
       the update is enough. Releases 1.5 and 1.6 took the change through spare cells as a metal-only step. It is
       now in the sources, frozen with release 2.0's RTL at commit ``193b6d9``, and the base flow builds it in
       both grades.
     - Bench cases ``limit_ends`` and ``limit_edges`` (both ends of the clamp and one step inside each limit),
       ``limit_stop`` (early stop and the caps), ``limit_reset`` (a reset between the clamp and the status word),
       ``limit_back_to_back`` and the changed ``extremes``, run by the sign-off bench. Each of the six fails on
       release 1.4's RTL and on its final netlist with no mismatch but the missing bit, and every case passes on
       the new RTL and on both grades' final netlists (``make bench-release`` in CI, ``make bench-netlist``,
       ``make bench-cases``, ``make bench-final``; run r51). Mutants drawn from the new logic (run r51).
   * - C2
     - The ECO's detailed route rerouted about 500 nets beyond the change in each grade, 244 and 275 of them clock
       nets with the root, and they came back with single cuts: the clock nets lost 775 and 901 two-cut vias, and
       every Metal4, Via3, Via4 and Metal5 difference came from them.
     - high
     - Every routed net outside the change is held as fixed wiring during the ECO's route, the via swap runs on
       the change's clock net, and the route's top layer is Metal3. No other net changes, the clock nets keep at
       least the base's two-cut vias, and the masks fell from 9 to 5 (120 MHz) and 7 (grade).
     - ``make eco-nets``, failing on the unheld layouts; run e03.
   * - C3
     - The mask check ranked masks by their order in the kit's layer table, which is a display list, so a change
       on PLDD or isoNWell passed.
     - medium
     - The check passes differences only on the metal and via masks and fails on any other layer.
     - ``make eco-masks-layers`` (PLDD, isoNWell and Metal2 cases); run e03.
   * - C4
     - Nothing tied the ECO's base to the released layout: ECOs made on bases built at another thread count
       passed the frozen and mask checks.
     - medium
     - The ECO stage first compares the base's final DEF with the released hashes in
       ``signoff/base_def.sha256``, and CI rebuilds both bases from the sources and compares them.
     - ``make eco-base-check``, failing on a base built at 3 threads and on a changed DEF; CI step
       ``base-def-check``.
   * - C5
     - The implementation notes' ECO tables described an earlier build (nets, scan position, slacks).
     - low
     - The tables were written again from run e03's reports.
     - Run e03.
   * - C6
     - The checks and views of the ECO layouts were older than the layouts.
     - low
     - Everything ran again on the final ECO layouts in the ECO sign-off.
     - Run e04.
   * - D1
     - The spacing step filled Metal1 to Metal5 again across the block and took 625 um² of Metal2 fill out of the
       window (800, 400) to (1600, 1200) at 120 MHz, which fell from 25.017% to 24.927% against the kit's 25%
       (``M2Fil.h``). The grade's window was at 24.151% in release 1.4 and 24.128% in 1.5, and nothing in the flow
       judged the windows.
     - high
     - ``eco/stage/metal_windows.py`` measures every 800 um window as the kit's deck places them, equal to its
       figures on these layouts. Windows of Metal2 under 25.3% are filled again at 0.45 um spacing
       (``metal_mend.tcl``), and ``make eco-density`` fails any window of Metal1 to Metal5 under 25%. Release 1.4's
       base layout of the grade keeps its miss.
     - ``make eco-density``, failing on release 1.5's and the first 1.6 layouts; runs e06 and e07.
   * - D2
     - The step judged only nets with 10 fF of coupling or more, which left 10 and 13 nets at 0.95 to 1.07 of
       their curves under its own reading, and its log still read "0 at 0.95".
     - medium
     - Every net from 1 fF is judged. The step lists the nets left over the share with their figures, and the
       analysis judges the layout.
     - ``reports/noise_spacing.txt``; ``make crosstalk`` on the ECO layouts, run e07.
   * - D3
     - ``make eco-nets`` passed a clock trunk piece narrowed by an added ``TAPER`` as a widened taper.
     - medium
     - Only wiring equal to the base's with ``TAPER`` keywords taken out counts as widened.
     - Fails on ``clknet_0_clk`` with a Metal5 piece given ``TAPER``; run e06.
   * - D4
     - ``make eco-nets`` trusted the list of spaced nets, so any listed net with the rule could move.
     - medium
     - Each listed net must stand in the step's report at the share or more.
     - Fails with one net's line taken out of the report; run e06.
   * - D5
     - Nine masks change (five and seven in release 1.5), and the mask check accepts any metal or via layer.
     - medium
     - Taken as a decision: 54 of the 70 first victims ran on Metal4 or Metal5, so no spacing kept to Metal1 to
       Metal3 could reach them. The mask check keeps no budget of layers.
     - Release notes of 1.6.
   * - D6
     - No sign-off, DRC, LVS, antenna or frozen check had run on the release 1.6 layouts.
     - medium
     - The ECO configurations were signed off on both grades.
     - Runs e07 and e08.
   * - D7
     - The taper widening misses the worst clock currents: two quadrant trunk pieces at 120 MHz met a rule
       marker, the grade's worst is 0.16 um Metal1 at a pin, and the trunk rule gives Metal1 no more than the
       default width, so those pieces do not widen.
     - medium
     - Open in ``tb/pending`` row ``em`` with the new figures. The step's count still includes Metal1 pieces.
     - ``make em``, run e07.
   * - D8
     - The shift-mode recovery bound under doubled coupling at 120 MHz is +0.004 ns, set by the clock's arrival at
       one register, and ``make eco`` does not judge it.
     - low
     - ``make crosstalk`` in the ECO's checks judges it after the sign-off.
     - Run e07.
   * - D9
     - Release 1.6 had no release notes or run record, and the README, implementation and integration notes and
       some comments of the ECO scripts were out of date.
     - low
     - Written for the release.
     - This commit's documents.
   * - D10
     - The step's last judgement was said to count the fill, which the reading took the extraction to leave out.
     - low
     - The extraction does count it: the refill after the rounds took ``_04502_`` from under the share to 1.002.
       Each round now judges with the fill in place.
     - Run e06.
   * - D11
     - The step judges no net driven by an SRAM output, and reads no Liberty slope, where the analysis does.
     - low
     - Open. The analysis judges those nets on the layout.
     - ``make crosstalk``.
   * - D12
     - Reports in the trial layouts' folders came from earlier commits.
     - low
     - The release's reports come from the sign-off clones' builds of the release commit.
     - Run e07.
   * - D13
     - Nothing checked that the spacing step's input is still release 1.5's layout.
     - low
     - The ``phase_limit`` step's DEF must match ``signoff/phase_limit_def.sha256``.
     - ``make eco``.
   * - D14
     - The base flow's spacing setting had not been seen to run.
     - low
     - It ran in both grades from nothing with the setting on (run e06) and stays off.
     - Run e06.
   * - V1
     - ``make ties`` counted the tied SRAM inputs that it found on tie nets: with ``A_DLY`` of ``u_edge2`` taken
       off its tie it passed 1,031, and a tie cell driving nothing went unseen.
     - low
     - The check takes every SRAM's 129 tied inputs from its LEF and fails on one on no signal net, on a net no
       tie holds, or at the wrong level, and on a tie cell without a load. That found the scan stage's leftover
       ``scan_out`` tie, which the scan stage now takes out.
     - ``make ties``; ``tests/cases/bad_layouts.sh``; runs r53 and r54.
   * - V2
     - ``make footprint`` held the rows only to the layout's own floorplan, so a floorplan without release 1.0's
       ``ROW_100`` passed.
     - low
     - Every release 1.0 row must be kept with its name, origin, orientation and sites, and every other row must
       be a pin-edge piece.
     - ``make footprint``; ``tests/cases/bad_layouts.sh``; run r53.
   * - V3
     - ``make bench-release`` took a phase_limit case that failed on its watchdog, with no mismatch, as failing on
       the bit.
     - low
     - Each expected failure must end on its mismatch count with no assertion error after reset, and every
       mismatch must be the missing bit.
     - ``tests/cases/release_bench_stand_in.sh``; run r53.
   * - V4
     - The router's repair on extracted wires opens global route sessions of its own after the crosstalk
       repair's, and nothing reads them: its report, left under the crosstalk session's name, holds 439 edges,
       111 (120 MHz) and 123 (grade) of them over capacity, by 788 and 831 tracks.
     - medium
     - Open. Those sessions count the detailed wires against the global router's capacity: a fresh global
       route before the repair reads no overflow, and the repair's sessions still start 788 tracks over (59
       with no layer adjustment) and leave 439 and 38 edges. The detailed routes end with no violation. On
       release 2.1's layouts they start 770 and 1,080 tracks over and leave 60 and 97 edges (run r58).
     - ``tb/pending`` row ``overflow``; runs r54 and r58.
   * - V5
     - The grade kept a noise victim, ``_19980_`` (0.626 V against 0.626 V at the fast corner), which its open
       kind and a pending row about release 1.4's victims let pass as open.
     - medium
     - No noise kind is open for either grade, and a victim released for a full edge is chosen again in a later
       round. The grade's layout has no victim.
     - ``make crosstalk``; runs r53 and r54.
   * - V6
     - Clock nets over the RMS stand-in at the caps: 28 at 120 MHz (196% at most, 0.16 um Metal1 at a driver's
       pin) and 21 in the grade (243%, a single Via1 cut of an ``sg13g2_inv_16``).
     - medium
     - Open, after three changes (runs r39, r42, r46). Release 2.1's layouts have 24 and 21 such nets, up to
       192% and 197% (run r59).
     - ``make em``; ``tb/pending`` row ``em``.
   * - V7
     - ``make clock_report`` holds register skew and insertion to release 1.2 but not the SRAM clock pins' skew,
       which the grade has at 0.096 / 0.053 ns against release 1.2's 0.069 / 0.041 ns.
     - low
     - Open. The figures are in ``tb/pending`` beside the grade's register skew (release 2.1: 0.079 / 0.037 ns,
       run r59); the SRAM leads keep their bounds.
     - ``make clock_report``; ``tb/pending`` row ``clock_report``.
   * - V8
     - The grade's register skew at the slow corner is 0.163 ns against release 1.2's 0.122 ns (+34%).
     - medium
     - Open, after three changes to the leaf balancing (run r46). Release 2.1's layout reads 0.137 / 0.056 ns,
       +12.3% at slow and +11.4% at fast, where the fast corner had been within 10% (run r59).
     - ``make clock_report``; ``tb/pending`` row ``clock_report``.
   * - V9
     - Project files cited rows of this reading that the table did not hold.
     - low
     - The rows are here.
     - This table.

The first review found these to hold: the single-port schedules of both decoder memories, the 16-cycle layer and
the 512-cycle iteration, back-to-back codewords at 12,288 cycles, the rotation scheme, the syndrome stop rule, the
read paths registered at the macro pins, the shift network in two stages, the port budgets, the outline, the pin
counts of each edge, the north-south routing capacity of the corridor, eight scan chains at 25 MHz, and the static
drop. The frame budget was recomputed afterwards with passes of 48 blocks of five cycles. It still holds and
leaves room for one added layer-loop stage but not two, as the specification's Frame schedule shows.

R11 to R15 come from a second reading of the plan, made after the RTL freeze. Each case was run on the design as
built. R11 and R14 failed and changed the RTL and the interface. R12 was settled in the interface and closed in a
bench run, without an RTL change, because the loop filter's output already was the whole offset. R13 was already
met by the stricter BIST entry rule, and R15 concerns the 16-lane variant, which is not built.

R16 to R23 come from a reading of the signed-off layout of r13, its scripts and its run records. Each was checked
against the layout, the scripts or a run before its fix. R18 changed the RTL, R17 and R21 corrected the
specification, and R19, R20, R22 and R23 added fill, checks or views for chip integration.

R24 to R26 come from a reading of release 1.0 before the 140 MHz grade. R24 added a check of the timing with the
fill counted, and R25 and R26 settled two mutant survivors by simulation. None of them changed the RTL.

R27 to R31 come from a reading of release 1.1 before the tape-out base. R27 to R29 added the crosstalk bound, the
spare cells and the electromigration check, R30 needed no change, and R31 stays open while the bench is locked.

R32 to R39 come from an independent reading of the spare-cell stage and the crosstalk and electromigration
checks before release 1.2, separate from their making. Each case was shown on the layouts of both grades, on their
reports, or by feeding a check a bad input. R32 to R35 changed the checks, R33 also the crosstalk repair, and the
rest the documents.

R40 to R44 come from a reading of release 1.2's noise, clock and current checks before release 1.3. R40, R42 and
R44 changed the checks and the layout, and R41 and R43 stay open. R45 to R48, and the rating of R41, come from an
independent reading of the noise analysis, the characterization, the layout fixes and the clock tree of release
1.3, separate from their making, on the layouts built from its flow. That reading also re-simulated curves
through the generator within 1 mV of the table, confirmed the holding loop and the SRAM outputs' Liberty slope
(every SRAM read-data victim peaks at 0.10 V or less, below where a cell's holding exceeds its slope), found no
glitch into a clock or asynchronous pin past half of its curve in either grade (0.60 and 0.68 at most), passed
the tie check on both grades, and found the EM check's reading of the kit's temperature rule correct. R45 to R48
were found after the release's sign-off run had started, and release 1.4 answers them.

R49 to R57 come from an independent reading of the clock rule, the noise fixes and the analysis changes of
release 1.4 on layouts built from its flow, separate from their making. Each case was shown on those layouts, on
their reports or tables, or by feeding a check a bad input. R49 to R51, R54 and R56 changed the checks, and the
rest stay open as low. That reading also found the window verdicts steady under 0.03 and 0.1 ns added to every
aggressor's late edge, every ``SCD`` pin driven by a register, a repeater, a scan input or a spare's tie, the
cut counts of the EM check's vias right, and the clock rule's widths kept by the via swap.

C1 is a change asked for after tape-out. Its case was worked through the interface before any RTL, against the
loop filter's update, the first output word, back-to-back codewords and a reset between the clamp and the status
word.

C2 to C6 come from an independent reading of the change, the ECO stage and the ECO layouts of both grades,
separate from their making. That reading also simulated both ECO netlists' new logic against the patched RTL on
4,096 samples near the clamp limits with no mismatch (and 32 against a reference made wrong on purpose), and
found the placement equal to the base's, fill included, the new register on the filter's gated clock leaf, reset
tree and scan chain 0 (749 to 750), every tapped net within the fanout of 8, and the configurations' frozen and
inserted entries right.

D1 to D14 come from an independent reading of release 1.6's spacing step, its checks and the layouts it made on
both grades, separate from their making. That reading also found the ECO netlist unchanged by the step, the
``dont_touch`` flags of every spaced net kept, the step's input equal to release 1.5's layout, a run with no victim
leaving the layout as it was, and the wire of the first 70 spaced nets grown from 29,608 to 34,036 um with their
setup slack moved by -0.017 to +0.142 ns and hold by -0.028 to +0.012 ns.

V1 to V9 come from an independent reading of release 2.0's sources, the folding of release 1.5's change into them
and release 2.0's layouts, separate from their making. Each case was shown on the layouts, their reports and logs,
or by feeding a check a bad input. That reading also ran 18 hand-made mutants of bit 13 through the bench (each
failed a run but a lost reset of the register, which no status word can show), found the clock report's items,
the density windows and the crosstalk bounds of both grades as reported, flushed the scan chains of the 120 MHz
final netlist with no wrong bit, and confirmed that the gate shares of ``make em`` come from two codewords at the
caps.
