r52: buffers and repeaters of release 2.0 against release 1.4, by cause
=======================================================================

Release 1.4's 120 MHz macro has 16,318 buffers, inverters and delay cells added after synthesis, 245,978 um2 of
its 960,355 um2 of standard cells, with +1.621 ns of setup slack. Release 2.0 may grow no class of them without
a reason, so this run counts them on release 1.4's final layouts by the step that placed them, finds the bound
that needs each one, and then counts release 2.0's layouts against release 1.4's.

Release 1.4's base layouts were rebuilt from commit ``6527d71`` (release 1.6, whose base flow is release 1.4's)
and gave release 1.4's final DEFs, SHA-256 ``9bdd5ab8...`` at 120 MHz and ``36ba4430...`` for the grade, as in
run r40. Their final and stage databases were copied into ``build/r14_120`` and ``build/r14_140``, and every
command below ran on those copies at 4 threads.

Classes and the steps that place them
-------------------------------------

``make recount`` now also takes the DEFs of the stages (``--stage NAME=DEF``) and counts every cell of the final
layout under the first stage whose DEF holds its name. The classes were split where one name belongs to more
than one cause. The recount before this run put 1,014 flow cells at 120 MHz among the logic: the repair's own
tie cells for the SRAMs' tied inputs (961, named after the macro, such as ``u_macro_10246``), the noise buffers
after the hold repair's delay cells (``delay_buffer``, 29), ``max_cap`` repeaters (7) and the 17 cells of cones
that the setup repair rebuilt, which stay in the logic.

.. code-block:: text

   120 MHz                    4_global_place   6_placed 7_clock_tree 8_global_route    9_route
   bus segment repeaters                   0          0            0           2002          0
   long-run buffers                        0          0            0           3998          0
   SRAM input buffers                      0          0            0            937        162
   hold buffers                            0          0          116             16       1326
   noise buffers                           0          0            0              0         41
   setup repeaters                      6356          0          628              0          0
   fanout and load repeaters               0        617           55             64          0

   140 MHz
   bus segment repeaters                   0          0            0           2119          0
   long-run buffers                        0          0            0           4280          0
   SRAM input buffers                      0          0            0            907        165
   hold buffers                            0          0          231            141       1386
   noise buffers                           0          0            0              0         43
   setup repeaters                      6359          0          532              0          0
   fanout and load repeaters               0        589           65             52          0

The setup repeaters are mostly not the setup repair's. Timing-driven global placement runs the electrical
repair inside it and keeps what it adds, 8,286 ``rebuffer`` cells at 120 MHz (+8.39% of area in its log), of
which 6,356 reach the final layout. The clock tree stage's setup repair added the other 628, against the reset's
4.0 ns bound, whose 990 failing endpoints began at -0.822 ns on a ``RESET_B`` pin. The hold buffers come
mostly from the routing stage's hold repair under the crosstalk bound, which found 485 endpoints under its
0.07 ns margin and added 1,326 at 120 MHz.

Bound of each class
-------------------

``make buffer_causes`` (``flow/buffer_causes.tcl`` and ``flow/buffer_causes.py``) times the final database in
eight sessions, the functional and the scan shift mode at the slow and the fast corner, plainly and under the
crosstalk bound, with the sign-off's capacitance scaling of 1.12 and 0.88. Its sessions reproduce run r40's figures
with the fill counted to within 1 ps: +1.621 ns functional setup at 120 MHz and +0.680 ns under the bound, +0.008 ns for the scan shift mode
under the bound, +0.115 ns hold at the fast corner and +0.061 ns under the bound, and +0.412, +0.231 and +0.036 ns
in the grade. The script then takes each cell out alone, in the arithmetic, and names the first bound that would
break. Chains of hold cells are judged as one.

.. code-block:: text

   120 MHz (build/r14_120/reports/buffer_causes.txt)
   class                       cells     fanout    setup,b     hold,b slowhold,b      noise   long run   SRAM pin       none
   bus segment repeaters        2002          0          0          0         16        565       1370          0         51
   long-run buffers             3998          0          0         23         34       3903          0          0         38
   SRAM input buffers           1099          0          0          3         12         11          6       1067          0
   hold buffers                 1458          0          0         72         61        112         10          0       1203
   noise buffers                  41          0          0          0          0         19          0          0         22
   setup repeaters              6984       3819          6          5         11        445        903          0       1795
   fanout and load repeaters     736        202          1          0          3        214         68          0        248
   total                       16318       4021          7        103        137       5269       2357       1067       3357

   140 MHz (build/r14_140/reports/buffer_causes.txt)
   class                       cells     fanout       slew       hold    setup,b     hold,b slowhold,b      noise   long run   SRAM pin       none
   bus segment repeaters        2119          0          0          0          0          2         10        600       1431          0         76
   long-run buffers             4280          0          0          0          1         22         48       4160          0          0         49
   SRAM input buffers           1072          0          0          0          0          2          3         21          9       1037          0
   hold buffers                 1758          0          0          2          0        187        137         99         14          0       1319
   noise buffers                  43          0          0          0          0          0          1         24          0          0         18
   setup repeaters              6891       3435          1          0          2         13         13        527        983          0       1917
   fanout and load repeaters     706        235          0          0          0          1          3        195         50          0        222
   total                       16869       3670          1          2          3        227        215       5626       2487       1037       3601

The least slack that one cell's removal would leave, in ns, shows by how much the needed cells would miss
(hold cells here one by one, not by chain):

.. code-block:: text

   120 MHz
   class                                  setup    setup,b       hold     hold,b slowhold,b
   bus segment repeaters                 +1.949     +1.163     +0.127     +0.000     -0.081
   long-run buffers                      +1.378     +0.322     +0.068     -0.042     -0.197
   SRAM input buffers                    +4.710     +4.109     +0.050     -0.008     -0.093
   hold buffers                          +1.606     +0.664     +0.035     -0.062     -0.197
   noise buffers                         +2.028     +1.259     +0.146     +0.070     +0.186
   setup repeaters                       +0.205     -0.069     +0.069     -0.027     -0.176
   fanout and load repeaters             +0.274     -0.036     +0.080     +0.006     -0.020

   140 MHz
   class                                  setup    setup,b       hold     hold,b slowhold,b
   bus segment repeaters                 +0.917     +0.336     +0.081     -0.001     -0.068
   long-run buffers                      +0.672     -0.014     +0.069     -0.023     -0.116
   SRAM input buffers                    +2.153     +1.676     +0.036     -0.034     -0.120
   hold buffers                          +0.836     +0.236     +0.014     -0.109     -0.288
   noise buffers                         +2.050     +1.728     +0.066     +0.002     -0.055
   setup repeaters                       +0.174     -0.349     +0.051     -0.087     -0.234
   fanout and load repeaters             +0.298     +0.075     +0.088     -0.002     -0.017

The plain setup column includes the scan shift mode's bound on ``rst_n``, which is the worst plain path of both
grades (+0.276 and +0.396 ns). The columns marked ``,b`` are under the crosstalk bound, and ``slowhold,b`` is the slow corner's hold under the
bound, which no check of the project's judges. No cell of either grade is needed by plain setup, and no cell at
120 MHz by plain hold. The implementation notes (Buffers and repeaters) give the table with the settings behind
each class.

Trials
------

``CAUSE_REMOVE`` takes a list of cells out together in one session and times the layout again. The joined nets
keep only their driver's side of the parasitics, which makes hold look worse and setup better than it would be,
so hold is judged there and setup on placement estimates before and after (``CAUSE_ESTIMATE=1``). The removal
refuses some cells, those on nets that the flow keeps or next to ports.

.. list-table:: Hold cells taken out together (fast corner unless named)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Hold cells taken out
     - 1,301 of 1,458
     - 1,577 of 1,758
   * - Hold, plain, before and after
     - +0.115 to +0.046 ns
     - +0.103 to +0.028 ns
   * - Hold, plain, slow corner
     - +0.279 to +0.213 ns
     - +0.291 to +0.098 ns
   * - Hold under the bound
     - +0.061 to -0.047 ns, 4 endpoints under zero
     - +0.036 to -0.077 ns, 47 endpoints
   * - Hold under the bound, slow corner (no check)
     - +0.106 to -0.138 ns, 7 endpoints
     - not run

.. list-table:: Setup and fanout repeaters that no bound needs, the buffers among them taken out together
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Taken out
     - 804 of 1,123
     - 801 of 1,154
   * - Functional setup on placement estimates, before and after
     - +1.596 to +1.719 ns
     - +0.347 to +0.499 ns
   * - Scan shift setup, the same
     - +0.386 to +0.386 ns
     - +0.462 to +0.462 ns
   * - Nets over the fanout limit after
     - 26
     - 14

The 512 capacitance violations in both trials' reports are the SRAM outputs' limit, which every stage's repair
reports before and after as well.

Two trials ran the routing stage of release 1.4's 120 MHz flow again from its ``8_global_route.odb``, from a
copy of the flow with one edit each, and were judged on the routed layout without fill. The same copy run
unedited gave release 1.4's ``9_route.def`` exactly (SHA-256 ``d705757d...``). They change only the
routing stage's hold repairs.

.. list-table:: Routing stage trials at 120 MHz (``9_route``, fill not drawn)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - Slow corner read plainly
     - Margins 0.02 and 0.05 ns
   * - Hold cells added by the repair under the bound
     - 1,326
     - 1,301
     - 771
   * - Hold buffers at the end of the stage
     - 1,458
     - not routed to the end
     - 903
   * - SRAM input and noise buffers
     - 1,099 and 41
     -
     - 1,006 and 25
   * - Cells and area against release 1.4
     -
     -
     - -664 cells, -7,900 um2
   * - Hold, plain, fast corner
     - +0.111 ns
     -
     - +0.103 ns
   * - Hold under the bound, fast corner
     - +0.060 ns
     -
     - +0.045 ns
   * - Setup under the bound, functional and scan shift
     - +0.709 and +0.075 ns
     -
     - +0.742 and +0.066 ns

The first trial read the slow corner's early side plainly in the crosstalk repair, since no check of the project
judges hold at the slow corner under the bound. It saved 25 hold cells, so the slow corner is not the cause, and
the trial was stopped after that step. The second kept the repair's corners and lowered
``crosstalk_hold_margin`` from 0.07 to 0.02 ns and the routed repair's hold margin from ``hold_margin`` (0.1 ns)
to 0.05 ns. Both margins are for the noise passes and routing after the repair, which took 0.009 ns of the
0.07 ns on release 1.4's final layout. The scan shift mode's bound under crosstalk lost 0.009 ns in that trial,
and that bound is the one that release 1.6 leaves open at 120 MHz, so the margins are no free gain there.

A third trial rebuilt the 120 MHz flow from ``3_grid.odb`` with global placement not timing-driven, to see
whether the placement's own repair adds setup repeaters that the later repairs would not. It would not pay. The
legalization's repair then added 4,395 buffers instead of 797 and the clock tree stage's setup repair 3,460
instead of 977, and on the global routes the layout had 479 cells and 13,615 um2 more than release 1.4's. The
detailed router then left one violation, so that trial has no routed layout.

.. code-block:: text

   8_global_route, not timing-driven against release 1.4 (make recount)
   bus segment repeaters            2002     2288     +286        47222        53968      +6746
   long-run buffers                 3998     3983      -15        58449        57950       -499
   SRAM input buffers                937     1185     +248         8500        10750      +2250
   hold buffers                      132      262     +130          994         2515      +1520
   setup repeaters                  6984     2935    -4049        87307        34691     -52616
   fanout and load repeaters         736     3210    +2474        10360        47991     +37631
   logic and registers             33733    35269    +1536       635983       656100     +20116
   total                           56326    56805     +479       924611       938226     +13615

The logic grew because the setup repair rebuilt 127 cones of logic instead of 13.

The same two edits were tried on release 2.0's flow (commit ``193b6d9``), from the global routes of a
120 MHz build of it. The routing stage run unedited from those global routes gave that build's own
``9_route.def`` exactly (SHA-256 ``bb85bc32...``), so the first column is the flow's own result. That routing stage found
1,072 endpoints under the 0.07 ns margin under the bound, against release 1.4's 485, and added 1,675 hold cells.

.. list-table:: Routing stage trials on release 2.0's flow at 120 MHz (``9_route``, fill not drawn)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0's flow
     - Slow corner read plainly
     - Margins 0.02 and 0.05 ns
   * - Hold buffers at the end of the stage
     - 2,099
     - 2,018
     - 1,417
   * - Cells and area against the first column
     -
     - -77 cells, -1,548 um2
     - -757 cells, -12,238 um2
   * - Hold, plain, fast corner
     - +0.115 ns
     - +0.115 ns
     - +0.078 ns
   * - Hold under the bound, fast corner
     - +0.012 ns
     - +0.018 ns
     - +0.002 ns
   * - Setup under the bound, functional and scan shift
     - +0.572 and +0.053 ns
     - +0.501 and +0.063 ns
     - +0.625 and +0.056 ns

On release 2.0's flow the margins matter more than on release 1.4's. The lower margins leave only 2 ps of hold
under the bound before the fill is drawn, so 0.02 ns is too little there, and the slow corner's reading saves
81 cells with 6 ps more hold under the bound.

Release 2.0 against release 1.4
-------------------------------

The release 2.0 candidates counted here are the last builds of both grades with every change merged so far
(final DEFs ``126ed6b0...`` at 120 MHz and ``90c97511...`` for the grade). Each had ``make recount`` against
release 1.4's final DEF of its grade and ``make buffer_causes`` with ``CAUSE_BEFORE``, release 1.4's cell list.
The recount has a class of its own now for the reset distribution's tree (``reset_tree``), which release 2.0
builds at global routing with ``reset_tree_fanout`` loads a buffer.

.. code-block:: text

   120 MHz (make recount)
   cells by step                  before    after   change  area before   area after     change
   bus segment repeaters            2002     2039      +37        48963        50076      +1112
   long-run buffers                 3998     4296     +298        61075        65728      +4654
   SRAM input buffers               1099     1047      -52         9970         9498       -472
   hold buffers                     1458     1555      +97        14702        15629       +927
   noise buffers                      41       50       +9          967         1179       +212
   reset tree buffers                  0      252     +252            0        11061     +11061
   setup repeaters                  6984     6557     -427        97845        82361     -15484
   fanout and load repeaters         736      695      -41        12456        11647       -809
   clock tree                       1200     1175      -25        18345        19668      +1323
   SRAM ties                         961      520     -441         6975         3774      -3201
   ties                             4331     4260      -71        31433        30917       -515
   spare cells                      1092     1064      -28        16700        16272       -428
   port buffers                      220      221       +1         2820         2691       -129
   antenna diodes                      0        0       +0            0            0         +0
   logic and registers             33733    33659      -74       638105       639240      +1136
   total                           57855    57390     -465       960355       959741       -613

   140 MHz
   cells by step                  before    after   change  area before   area after     change
   bus segment repeaters            2119     2143      +24        53182        52746       -435
   long-run buffers                 4280     4306      +26        66264        66309        +45
   SRAM input buffers               1072      985      -87         9725         8936       -789
   hold buffers                     1758     1357     -401        18438        13485      -4953
   noise buffers                      43       40       -3         1014          943        -71
   reset tree buffers                  0      252     +252            0        10995     +10995
   setup repeaters                  6891     6755     -136        96631        84397     -12234
   fanout and load repeaters         706      681      -25        12302        11452       -849
   clock tree                       1231     1225       -6        18434        20116      +1682
   SRAM ties                         972      520     -452         7054         3774      -3280
   ties                             4320     4260      -60        31353        30917       -435
   spare cells                      1134     1092      -42        17342        16700       -642
   port buffers                      221      220       -1         2508         2796       +288
   antenna diodes                      0        0       +0            0            0         +0
   logic and registers             33709    33676      -33       641312       641325        +13
   total                           58456    57512     -944       975559       964892     -10667

.. code-block:: text

   Change by the first bound that needs the cells, 120 MHz (cause_change.py)
   class                      before  after     fanout       slew       hold    setup,b     hold,b slowhold,b      noise   long run   SRAM pin       none
   bus segment repeaters        2002   2039         +0         +0         +0         +0         +0        -13        +27         -1         +0        +24
   long-run buffers             3998   4296         +0         +0         +0         +0        -19        -24       +335         +0         +0         +6
   SRAM input buffers           1099   1047         +0         +0         +0         +0         -3        -12         -3         +5        -39         +0
   hold buffers                 1458   1555         +0         +0        +20         +0        +23        -26         -8         +5         +0        +83
   noise buffers                  41     50         +0         +0         +0         +0         +0         +0        +19         +0         +0        -10
   reset tree buffers              0    252       +250         +0         +0         +1         +0         +0         +1         +0         +0         +0
   setup repeaters              6984   6557       -545         +1         +0         -6         +1         -5        +41        -15         +0       +101
   fanout and load repeaters     736    695        -14         +0         +0         -1         +2         -3         +1        -15         +0        -11
   total                       16318  16491       -309         +1        +20         -6         +4        -83       +413        -21        -39       +193

   140 MHz
   class                      before  after     fanout       slew      setup       hold    setup,b     hold,b slowhold,b      noise   long run   SRAM pin       none
   bus segment repeaters        2119   2143         +0         +0         +0         +0         +0         +0         +2        -26        +52         +0         -4
   long-run buffers             4280   4306         +0         +0         +0         +0         +3         +3        -17        +28         +0         +0         +9
   SRAM input buffers           1072    985         +0         +0         +0         +0         +0         +7         +6        -10         -5        -85         +0
   hold buffers                 1758   1357         +0         +0         +0         -2         +0       -123       -104         +7         +2         +0       -181
   noise buffers                  43     40         +0         +0         +0         +0         +0         +0         -1         -5         +0         +0         +3
   reset tree buffers              0    252       +250         +0         +0         +0         +1         +0         +0         +1         +0         +0         +0
   setup repeaters              6891   6755       -184         +0         +2         +0         +0         +0         +4        -13        -26         +0        +81
   fanout and load repeaters     706    681        -42         +0         +0         +0         +0         +2         +3        -14        +22         +0         +4
   total                       16869  16519        +24         +0         +2         -2         +4       -111       -107        -32        +45        -85        -88

The sessions of ``make buffer_causes`` time the 120 MHz candidate at +1.149 ns functional setup (+0.420 ns under
the bound), +0.250 ns for the scan shift mode under the bound and +0.081 ns hold under the bound at the fast
corner, and the grade at +0.410, +0.211, +0.151 and +0.049 ns.

Five classes grow at 120 MHz and three in the grade, each for the reason below.

* Reset tree buffers, 252 in each grade (11,061 and 10,995 um2, 235 of them ``sg13g2_buf_16``), a class that
  release 1.4 did not have. The fanout limit needs 250 of them. They take the place of the chains that the
  repairs built on the reset distribution, so the setup repeaters that the fanout limit needs fell by 545 and
  184, and the setup repeaters by 427 and 136 cells (15,484 and 12,234 um2).
* Long-run buffers, +298 at 120 MHz and +26 in the grade, for the noise rule (+335 and +28). At 120 MHz, 112 of
  them are on the LLR generator's table: 159 of its 186 register outputs (``llr_table``) now drive 32 fF or more,
  the load at which a size-1 flop reaches the noise time constant, against 47 in release 1.4.
* Bus segment repeaters, +37 and +24, where more runs span over 400 um.
* Hold buffers, +97 at 120 MHz. Plain hold now needs 20 of them and the bound 23 more, and 83 more are margin
  only. The grade has 401 fewer.
* Noise buffers, +9 at 120 MHz, from the routing stage's noise passes (19 more needed by the noise rule). The
  grade has 3 fewer.

The clock tree is not a buffer class of the repairs, but its area grows too (+1,323 and +1,682 um2) with 25 and
6 cells fewer. The tree builder sized it up on the new placement, with 99 ``sg13g2_buf_8`` against 45 at 120 MHz
and 210 ``sg13g2_buf_4`` against 32 in the grade. A candidate with release 1.0's pins and the SRAM ties but no
clock setting on had the same sizes, so the clock settings now on are not the cause.

Every other class is smaller. The SRAM ties are the flow's own tie cells beside the pins now (520, shared by up
to two pins) in place of the repair's 961 and 972. The 120 MHz candidate has 465 cells and 613 um2 fewer than
release 1.4, and the grade 944 cells and 10,667 um2 fewer.

An earlier build of release 2.0's sources with the pins that the pin placer gave the new netlist, 209 of 224
moved from release 1.0's, had 2,099 hold cells at 120 MHz, 641 more than release 1.4, because its routing
stage found 1,072 endpoints under the margin under the bound against 485. With release 1.0's pins the hold
cells are back near release 1.4's count.

Commands
--------

.. code-block:: text

   python3 flow/recount.py --lef CELLS.lef --lef SRAM.lef ... --before build/r14_120/final/ambleside_fec.def \
       --stage 4_global_place=build/r14_120/4_global_place.def ... --stage 9_route=build/r14_120/9_route.def \
       build/r14_120/final/ambleside_fec.def
   (make recount RECOUNT_BEFORE=... gives the same with the build's own stage DEFs)
   make buffer_causes BUILD=build/r14_120 CAUSE_DB=build/r14_120/final/ambleside_fec.odb THREADS=4
   make buffer_causes GRADE=140 BUILD=build/r14_140 CAUSE_DB=build/r14_140/final/ambleside_fec.odb THREADS=4
   CAUSE_REMOVE=LIST [CAUSE_ESTIMATE=1] CAUSE_MODE=func CAUSE_CORNER=fast CAUSE_BOUND=0 ... flow/buffer_causes.tcl

Each script was seen to fail on a bad input once. ``flow/recount.py`` stopped on a DEF cut short ("has no
complete COMPONENTS section"), ``flow/buffer_causes.py`` on a dump with a header alone ("holds no cells"),
``flow/cause_change.py`` on a line of no known class, and ``make buffer_causes`` on a missing database.

Not checked and open
--------------------

* A cell is taken out alone and in arithmetic. Its driver's added delay and slew come from the Liberty tables at
  the driver's input slew, the joined wire's RC from the platform's wire estimate, and the slew limit is checked
  at the driver only. The trials above take cells out together, for hold and on placement estimates.
* An inverter is judged alone, although inverters only go in pairs (915 of the 1,795 setup repeaters that no
  bound needs at 120 MHz, 964 of 1,917 in the grade).
* The noise rules are taken as the flow states them. No layout without long-run buffers, bus segment repeaters
  or SRAM input buffers was built and judged by ``make crosstalk``, so the noise analysis's own need of them is
  not measured.
* The release 2.0 layouts counted are candidates. Another candidate needs ``make recount`` and ``make
  buffer_causes`` again, which take about three minutes a grade at 4 threads. Why the placement gave the LLR table's
  registers heavier nets was not traced.
* The routing stage trials ran at 120 MHz only, and the trial without timing-driven placement ended at global
  routing, its detailed route left with one violation.
* The margin trial stopped at the routed layout. It had no fill, no ``make crosstalk`` noise analysis and no
  sign-off, so it shows the count and the hold and setup figures only, and ``hold_margin`` is not changed in
  the settings.
* The functional mode's bound on ``rst_n`` at 4.0 ns is timed in both modes, and the flow's constraints leave
  ``scan_en`` and ``scan_mode`` free, so the repairs time the shift paths at the functional clock. Its share of
  the setup repeaters was not measured on its own.
