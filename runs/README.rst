Runs
====

One row a run that decided something. Slack is in ns at the slow corner (setup) and at the fast corner (hold)
unless the row says otherwise; area is the standard-cell area in um2 without fill. A record of each run, with
its cause and fix, is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - synthesis
     - (estimate)
     - 
     - 
     - 
     - 
     - 566,022 (36,389 cells)
     - :doc:`r01_first_synthesis`
   * - r02
     - placement
     - +0.429
     - 0
     - -0.681 (ideal clock)
     - 
     - 
     - 558,044 (35,365 cells)
     - :doc:`r02_first_placement`
   * - r03
     - global route
     - -5.72
     - 
     - -0.29
     - 1,200 edges
     - 
     - 
     - :doc:`r03_channels`
   * - r04
     - global route
     - 
     - 
     - 
     - 794, then 118 edges
     - 
     - 
     - :doc:`r03_channels`
   * - r05
     - global route
     - 
     - 
     - 
     - 27 edges
     - 
     - 
     - :doc:`r03_channels`
   * - r06
     - global route
     - +0.357
     - 0
     - +0.100
     - 0
     - 
     - 
     - :doc:`r03_channels`
   * - r07
     - GDS
     - +0.593
     - 0
     - +0.101
     - 0
     - 0
     - 53.2% utilization
     - :doc:`r07_first_route`
   * - r08
     - global placement
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`r08_corridor`
   * - r09
     - GDS, full sign-off
     - +0.528
     - 0
     - +0.101
     - 0 (after the fix)
     - 0
     - 
     - :doc:`r09_reset_crossing`
   * - r10
     - GDS, sign-off (stopped)
     - +0.264
     - 0
     - +0.100
     - 0 (after the fix)
     - 0
     - 
     - :doc:`r10_port_buffers`
   * - r11
     - GDS, full sign-off: PASS
     - +0.426 (func), +0.036 (shift)
     - 0
     - +0.087
     - 0
     - 0
     - 737,584 (46,108 cells)
     - :doc:`r11_signoff`
   * - r12
     - global route, then GDS
     - +0.523 (flow, routed)
     - 0
     - +0.101 (flow)
     - 2 edges, then 0
     - 0
     -
     - :doc:`r12_mouth_entrance`
   * - r13
     - GDS, full sign-off: PASS
     - +0.809 (func), +0.349 (shift)
     - 0
     - +0.077
     - 0
     - 0
     - 732,624 (45,295 cells)
     - :doc:`r13_signoff`
   * - r14
     - function checks only (bench, coverage, mutants, gate-level bench on r13's netlists)
     -
     -
     -
     -
     -
     -
     - :doc:`r14_function_checks`
   * - r15
     - density rules on the r13 layout, then with metal fill
     - +0.809 (sign-off, unchanged by fill)
     - 0
     - +0.077
     -
     - 13 density rules, then 2 (chip-wide Activ and TopMetal2)
     -
     - :doc:`r15_density`
   * - r16
     - static IR drop, straps fed at their ends only
     -
     -
     -
     -
     -
     -
     - :doc:`r16_ir_ends`
   * - r17
     - global route (lane-group trials), then GDS
     - +0.404 (flow, routed)
     - 0
     - +0.101 (flow)
     - 0; 32 to 18,784 edges with regions
     - 0
     -
     - :doc:`r17_lane_groups`
   * - r18
     - GDS (clock root, Metal2 reserve)
     - +0.582 (flow, routed)
     - 0
     - +0.101 (flow)
     - 1 edge, then 0
     - 0
     -
     - :doc:`r18_clock_root`
   * - r19
     - GDS, full sign-off: PASS
     - +1.399 (func), +0.418 (shift)
     - 0
     - +0.091
     - 0
     - 0
     - 733,007 (45,370 cells)
     - :doc:`r19_signoff`
   * - r20
     - density rules and ends-only drop on the r19 layout
     -
     -
     -
     -
     - 2 density rules (chip-wide Activ and TopMetal2)
     -
     - :doc:`r20_release_density_ir`
   * - r21
     - GDS, full sign-off at the release commit: PASS
     - +1.399 (func), +0.418 (shift)
     - 0
     - +0.091
     - 0
     - 0
     - 733,007 (45,370 cells)
     - :doc:`r21_release`
   * - r22
     - release bars (``--release``) on the build of r21: PASS
     - +1.399 (func), +0.418 (shift)
     - 0
     - +0.091
     - 0
     - 0
     - 733,007 (45,370 cells)
     - :doc:`r21_release`
   * - r23
     - differential runs of two mutant survivors against the RTL and the model: no port differs
     -
     -
     -
     -
     -
     -
     - :doc:`r23_survivors`
   * - r24
     - 140 MHz grade, GDS and full sign-off (all checks but the missing record row)
     - +0.355 (func), +0.228 (shift)
     - 0
     - +0.080
     - 0
     - 0
     - 732,981 (45,781 cells)
     - :doc:`r24_grade_140`
   * - r25
     - both grades, GDS and full sign-off with ``--record``: PASS
     - 120: +1.399 (func), +0.418 (shift); 140: +0.355 (func), +0.228 (shift)
     - 0
     - 120: +0.091; 140: +0.080
     - 0
     - 0
     - 120: 733,007 (45,370 cells); 140: 732,981 (45,781 cells)
     - :doc:`r25_signoff_grades`
   * - r26
     - both grades, GDS and full sign-off at the release commit: PASS
     - 120: +1.399 (func), +0.418 (shift); 140: +0.355 (func), +0.228 (shift)
     - 0
     - 120: +0.091; 140: +0.080
     - 0
     - 0
     - 120: 733,007 (45,370 cells); 140: 732,981 (45,781 cells)
     - :doc:`r26_release`
   * - r27
     - release bars (``--release``) on both builds of r26: PASS
     - as r26
     - 0
     - as r26
     - 0
     - 0
     - as r26
     - :doc:`r26_release`
   * - r28
     - both grades with spare cells, to GDS; 120 MHz sign-off until DRC (stopped by the r29 rebuild); metal-only trial
     - 120: +1.481 (flow, fill counted, after r29's changes: see r31)
     - 0
     - 
     - 0
     - 0 (router, trial)
     - 120: 78 spare modules, 1,092 cells; 140: 81, 1,134
     - :doc:`r28_spares`
   * - r29
     - both grades, crosstalk bound on the 1.1 layouts, then to the hand-off views with the layout fix (no sign-off)
     - 120: +1.398 (flow, fill counted), +0.623 under the bound; 140: +0.508, +0.030 under the bound
     - 0
     - 120: +0.088, +0.036 under the bound; 140: +0.089, +0.031 (flow)
     - 0
     - 0 (router)
     - 120: 770,997 (46,203 cells); 140: 773,978 (46,271 cells)
     - :doc:`r29_crosstalk`
   * - r30
     - electromigration of the r26 layouts (``make em``, both grades): PASS, worst 23.8% of a limit
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r30_em`
   * - r31
     - both grades from a clean clone of ``f100f22``, ``make signoff`` with ``--record``: SIGNOFF PASS; crosstalk and EM
       open, clock report and scan trace failed on the spares (corrected)
     - 120: +1.509 (func), +0.388 (shift); 140: +0.307, +0.324
     - 0
     - 120: +0.114; 140: +0.106
     - 0
     - 0
     - 120: 843,789 (49,411 cells); 140: 868,372 (49,927 cells)
     - :doc:`r31_signoff`
   * - r32
     - both grades, GDS and full sign-off at the release commit ``b8a55b4``: PASS; crosstalk and EM open as listed
     - as r31
     - 0
     - as r31
     - 0
     - 0
     - as r31
     - :doc:`r32_release`
   * - r33
     - release bars (``--release``) on both builds of r32: PASS
     - as r31
     - 0
     - as r31
     - 0
     - 0
     - as r31
     - :doc:`r32_release`
   * - r34
     - noise analysis on release 1.2 and four rounds of fixes at global routing and routing, both grades
     - 120: +0.796 under the bound; 140: -0.037 (shift, bound)
     - 
     - 120: +0.010 (bound); 140: +0.029
     - 0
     - 
     - see r35
     - :doc:`r34_noise`
   * - r35
     - both grades, GDS and full sign-off at the release commit ``1b60fd6``, recorded: SIGNOFF PASS on both; noise and current checks open as listed
     - 120: +1.571 (func), +0.401 (shift); 140: +0.448, +0.260
     - 0
     - 120: +0.114; 140: +0.105
     - 0
     - 0
     - 120: 931,373 (56,546 cells); 140: 939,504 (56,200 cells)
     - :doc:`r35_release`
   * - r36
     - release bars (``--release``) on both builds of r35: PASS
     - as r35
     - 0
     - as r35
     - 0
     - 0
     - as r35
     - :doc:`r35_release`
   * - r37
     - noise analysis with the lower grid reading, repeaters to asynchronous pins and the shift mode, on the release 1.3 layouts; noise tables to 20 ns
     - as r35 (shift, bound: 120 +0.200; 140 -0.037)
     -
     - as r35
     -
     -
     - as r35
     - :doc:`r37_noise_analysis`
   * - r38
     - route, both grades at 4 threads, noise fixes of R45 and R46 and the split of long runs (attempt 12)
     - 120: +1.568; 140: +0.395 (shift, bound: 120 +0.093; 140 +0.122)
     - 0
     - 120: +0.114; 140: +0.113
     - 0
     - 0
     - 120: 966,547 (57,937 cells); 140: 982,516 (58,796 cells)
     - :doc:`r38_noise_fixes`
   * - r39
     - both grades to the final layout with the clock tree rule and two-cut clock vias; ``make em`` open on 25 and 41 clock nets (fast corner)
     - 120: +0.297; 140: -0.056 (flow's own extraction)
     - 0; 140: -0.056
     - 120: +0.098; 140: +0.097
     - 0
     - 0 (router); kit's deck in r39
     - 
     - :doc:`r39_clock_rule`
   * - r40
     - sign-off of release 1.4, both grades from clean clones (``make signoff --record``): SIGNOFF PASS; ties, crosstalk and em open
     - 120: +1.609 (shift +0.337); 140: +0.383 (shift +0.338)
     - 0
     - 120: +0.116; 140: +0.103
     - 0
     - 0
     - 120: 960,355 (57,855 cells); 140: 975,559 (58,456 cells)
     - :doc:`r40_release`
   * - r41
     - release bars (``--release``) on both builds of r40
     - as r40
     - 0
     - as r40
     - 0
     - 0
     - as r40
     - :doc:`r40_release`
   * - r43
     - tied SRAM inputs within 10 um behind ``macro_pin_halo`` and ``sram_tie_reach`` (off), both grades to the final
       layout with them on: ties pass, no tie-net victim, every timing bound held, ``footprint`` fails on eight
       row pieces
     - 120: +0.502; 140: +0.398 (flow's own extraction)
     - 0
     - 120: +0.120; 140: +0.113
     - 0
     - 0 (router)
     - 120: 957,190 (57,313 cells); 140: 972,451 (58,234 cells)
     - :doc:`r43_sram_ties`
   * - r48
     - release 2.0's SRAM ties on (``macro_pin_halo``, ``sram_tie_reach``), both grades from synthesis: every tied
       SRAM input within 8.8 um, release 1.0's pins copied in both grades, eight row pieces held to the layout's
       floorplan by ``footprint``, both LEFs held to release 1.0's outline and pins
     - 120: +0.137; 140: +0.388 (sign-off's slack)
     - 0
     - 120: +0.108; 140: +0.098
     - 0
     - 0 (router)
     - 120: 957,189 (56,924 cells); 140: 958,604 (56,843 cells)
     - :doc:`r48_ties_rows`
   * - e01
     - release 1.5 change by spare cells on release 1.3's final layouts of both grades, routed; ``frozen``,
       ``equiv``, ``rtl``, ``slack``, ``electrical``, ``clocks``, ``routing`` and ``antenna`` pass, nine masks change
     - as r35
     - 0
     - as r35
     - 0
     - 0 (router's check)
     - as r35, six spare cells used
     - :doc:`e01_eco`
   * - e02
     - the joined ECO on bases built from the sources after the clock rule and noise fixes at 3 threads; ``frozen``,
       ``equiv``, ``rtl``, ``design`` and ``bench`` pass on both grades, DRC at 120 MHz, the project's checks but ``em``
       (not run) and ``crosstalk`` (the base's, failing at 120 MHz and open at 140), nine masks change
     - 120: +0.443; 140: +0.380 (stage's extraction)
     - 0
     - 120: +0.118; 140: +0.113
     - 0
     - 0 (router's check)
     - as the base, six spare cells used
     - :doc:`e02_eco_merge`
   * - e03
     - the ECO on release 1.4's bases with every other net held during its route; ``make eco-nets`` passes, five
       masks change at 120 MHz and seven in the grade
     - 120: +0.380; 140: +0.389 (stage's extraction)
     - 0
     - 120: +0.118; 140: +0.113
     - 0
     - 0 (router's check)
     - as the base, six spare cells used
     - :doc:`e03_eco_hold`
   * - e04
     - sign-off of release 1.5's ECO configurations on release 1.4's signed-off bases: SIGNOFF PASS on both grades;
       ties, crosstalk and em open as on the base
     - as r40
     - 0
     - as r40
     - 0
     - 0
     - as r40, six spare cells used
     - :doc:`e04_eco_signoff`
   * - e05
     - release bars (``--release``) on both ECO builds of e04
     - as r40
     - 0
     - as r40
     - 0
     - 0
     - as r40
     - :doc:`e04_eco_signoff`
   * - r42
     - both grades to the final layout with the settings for clock current and skew turned on in turn (all off in
       the release): widened driver pieces (kit's DRC and LVS pass), moved two-cut vias, leaves balanced in the
       grade; clock nets over the RMS stand-in 20 to 6 (120 MHz) and 29 to 20 (140 MHz), grade's slow skew
       0.136 to 0.129 ns
     - 120: +0.380; 140: +0.389 (flow's own extraction)
     - 0
     - 120: +0.118; 140: +0.113
     - 0
     - 0 (router's check); kit's deck passes on both tapered layouts and the grade's final one
     - 120: as r40; 140: 975,545 (58,456 cells)
     - :doc:`r42_clock_current`
   * - e06
     - release 1.6's spacing step: the base flow with ``noise_victim_spacing`` on (no data victim left, the tie nets
       stay), then the ECO step on release 1.4's bases; no noise victim on either ECO layout, Metal2 windows mended,
       the 120 MHz shift-mode recovery bound at -0.001 ns
     - as e04 (sign-off's slack within 2 ps)
     - 0
     - as e04
     - 0
     - 0 (router's check)
     - as r40, no cell changed
     - :doc:`e06_noise_spacing`
   * - e07
     - sign-off of release 1.6's ECO configurations: SIGNOFF PASS on both grades; ties and em open, and crosstalk at
       120 MHz on the shift-mode bound
     - 120: +1.609 (shift +0.336); 140: +0.384 (shift +0.336)
     - 0
     - 120: +0.116; 140: +0.102
     - 0
     - 0
     - as r40, no cell changed
     - :doc:`e07_eco_signoff`
   * - e08
     - release bars (``--release``) on both ECO builds of e07
     - as e07
     - 0
     - as e07
     - 0
     - 0
     - as e07
     - :doc:`e07_eco_signoff`
   * - r44
     - GDS of both grades, from synthesis at 4 threads; noise spacing rounds, reset tree, fill windows judged in
       the flow, every incremental global route read
     - 120: +0.690 (sign-off +0.506); 140: +0.376 (sign-off +0.215)
     - 0
     - 120: +0.114; 140: +0.117
     - 0 at every session
     - 0
     - 58,544 and 58,328 cells
     - :doc:`r44_routing_noise`
   * - r50
     - release 1.6 rebuilt at ``6527d71`` with ``make eco``: both grades' base, ``phase_limit`` and ECO DEFs equal
       to the released hashes
     - as e07
     - 0
     - as e07
     - 0
     - not run
     - as r40
     - :doc:`r50_release_1_6_rebuild`
   * - r51
     - the phase_limit cases alone on release 1.4's RTL and netlists (six fail, on the bit alone) and on the sources'
       RTL and final netlists (all pass); coverage and mutants with a draw from the new logic
     - 120: +0.362; 140: +0.287 (flow's final stage)
     - 0
     - 120: +0.117; 140: +0.110
     - 
     - not run
     - 
     - :doc:`r51_cases_release`
   * - r52
     - buffers and repeaters of release 1.4 by the step that placed them and the bound that needs them, release
       2.0's candidates against them, and routing stage trials of the hold margins
     - 1.4 / 2.0, 120: +1.621 / +1.149; 140: +0.412 / +0.410 (fill counted)
     - 0
     - 120: +0.115 / +0.117; 140: +0.103 / +0.102
     - as built
     - not run
     - 120: 960,355 to 959,741 (57,855 to 57,390 cells); 140: 975,559 to 964,892 (58,456 to 57,512 cells)
     - :doc:`r52_recount`
   * - r53
     - project checks only: the tie, footprint and release bench checks on bad inputs and on the main line's final
       layouts of both grades (ties open on one tie cell without load in each); the grade's crosstalk fails on
       ``_19980_`` with no open kind
     - not run
     - 
     - not run
     - 
     - not run
     - 
     - :doc:`r53_check_fixes`
   * - r54
     - GDS and views of both grades at 8 threads from the joined flow (commit ``e3289aa``), with every project
       check and the sign-off's power, slack and electrical groups; the grade's slow skew and the clock current
       open
     - 120: +0.530; 140: +0.345 (sign-off)
     - 0
     - 120: +0.109; 140: +0.092
     - 0 in the flow's own sessions; the routed repair's open
     - 0 (router)
     - 962,015 and 972,495 (57,844 and 58,461 cells)
     - :doc:`r54_integration`
   * - r55
     - ``make signoff`` from a clean clone of ``e3289aa``: both grades rebuilt with r54's DEF hashes; every sign-off
       check passed but ``record`` (release 1.6's figures); project checks open on ``em`` (both) and
       ``clock_report`` (grade); the kit's density deck on both GDS (Activ and TopMetal2 only); CI passed
     - 120: +0.530 (shift), +1.365 (func); 140: +0.345, +0.372
     - 0
     - 120: +0.109; 140: +0.092
     - 0 in the flow's own sessions
     - 0 (main and extra rules)
     - 962,015 and 972,495
     - :doc:`r55_signoff`
   * - r56
     - ``make signoff`` from a clean clone of the release commit ``19d48d7``: both grades rebuilt with the same DEF
       hashes, SIGNOFF PASS on both; project checks open on ``em`` (both) and ``clock_report`` (grade)
     - 120: +0.530 (shift), +1.365 (func); 140: +0.345, +0.372
     - 0
     - 120: +0.109; 140: +0.092
     - 0 in the flow's own sessions
     - 0 (main and extra rules)
     - 962,015 and 972,495
     - :doc:`r56_signoff`
   * - r57
     - ``signoff run ... --release`` on both builds of r56, each with its own output folder: SIGNOFF PASS on both
     - as r56
     - 0
     - as r56
     - 
     - 0
     - as r56
     - :doc:`r56_signoff`
   * - r58
     - The BIST switch's two paths timed (``A_BIST_EN`` data checks, the enables' clear through the enable
       registers' clear pins): sessions on release 2.0's layouts, trial builds, and ``make signoff`` at
       ``fd84a71`` stopped after both builds; record renewed on its builds; project checks open on ``em`` (both)
       and ``clock_report`` (grade, now at both corners); the kit's density deck (Activ and TopMetal2 only); CI
       passed
     - 120: +0.520 (shift), +1.274 (func); 140: +0.235, +0.401
     - 0
     - 120: +0.109; 140: +0.105
     - 0 in the flow's own sessions
     - 
     - 969,233 and 966,609
     - :doc:`r58_bist_switch`
   * - r59
     - ``make signoff`` from a clean clone of the release commit ``a48fdd1``: both grades rebuilt with r58's DEF
       hashes, SIGNOFF PASS on both; project checks open on ``em`` (both) and ``clock_report`` (grade); exited 0
     - as r58
     - 0
     - as r58
     - 0 in the flow's own sessions
     - 0 (main and extra rules)
     - 969,233 and 966,609
     - :doc:`r59_signoff`
   * - r60
     - ``signoff run ... --release`` on both builds of r59, each with its own output folder
     - as r59
     - 0
     - as r59
     - 
     - 0
     - as r59
     - :doc:`r59_signoff`
