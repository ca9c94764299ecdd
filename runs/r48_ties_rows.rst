r48: tied SRAM inputs within reach on release 2.0's rows
========================================================

Each SRAM has 129 inputs held high by tie cells (``A_BM[63:0]``, ``A_BIST_BM[63:0]`` and ``A_DLY``), and
``make ties`` holds them to the registers' tie reach of 10 um. Release 2.0 is an all-layer revision, so the two
settings of run r43 that place those ties beside their pins, ``macro_pin_halo`` 4.5 and ``sram_tie_reach`` 10 with
``sram_tie_fanout`` 2, are now on. This run builds both grades with them from synthesis of the sources of commit
``193b6d9`` and compares them with the same sources built by main's flow, where the settings are off.

Every build ran at 4 threads, one after the other or two side by side, then:

.. code-block:: text

   make THREADS=4 GRADE=120 gds views ties footprint spares check clock_report crosstalk
   make THREADS=4 GRADE=140 gds views ties footprint spares check clock_report crosstalk
   signoff run signoff/ambleside_fec.toml --only slack,electrical,frozen -j 4 --out build/signoff/r48_120
   signoff run signoff/ambleside_fec_140.toml --only slack,electrical,frozen -j 4 --out build/signoff/r48_140

The builds are main at ``193b6d9`` (before, both grades), commit ``339fabe`` of this run with the clock rule change
of ``26e4ee6`` and the settings still off (pins only, 120 MHz alone) and commit ``0b21279`` with the settings on
(after, both grades).

Causes
------

The 6 um halo cuts whole rows, so no site lies within 10 um of an SRAM pin, and legalization moves the repair's
ties up to 60 um away (run r43 has the geometry). On main the 120 MHz macro's 1,028 of 1,032 tied inputs lie
beyond the reach, 58.5 um at most, and the grade's 1,026, 63.5 um at most. Those long tie nets are noise
victims as well. On main's 120 MHz layout ``net10132`` puts 0.216 V into ``A_BIST_BM[4]`` of ``u_post3`` at the slow
corner, just over the SRAM's 0.216 V, and fails as a victim without a timing window. At the fast corner it reaches
0.325 V against 0.264 V, apart from its aggressors' windows. In the grade ``net10888`` puts 0.219 V into
``A_BIST_BM[61]`` of ``u_post2`` and fails the same way.

Main's 120 MHz floorplan also no longer has release 1.0's pins. It places its pins from ``port_edges``, and on the
netlist with ``phase_limit`` that moved 209 of the 224 pins. ``make footprint`` fails on them:

.. code-block:: text

   footprint: pin bist_din[20] differs: ... + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 936960 360 ) N ;
   footprint: FAIL, 209 differences from release 1.0 in build/final/ambleside_fec.def

The grade copies its pins from the footprint, so main's grade fails ``make views`` against main's 120 MHz LEF on
the same 209 pins. The reset input ``rst_n`` also moved, and the 120 MHz scan-shift recovery bound under doubled
coupling on main ends at -0.034 ns on 21 registers (``rst_n`` to ``u_ingest.slot_count[3]``).

Fix
---

* Both grades copy release 1.0's pins from ``signoff/ambleside_fec.footprint.def`` (commit ``339fabe``). The pin
  placer runs only where no footprint is given.
* ``macro_pin_halo`` and ``sram_tie_reach`` are on (commit ``0b21279``). The floorplan adds one row piece along the pin
  edge of each SRAM, the grid stage takes the pieces out until the clock tree is built, and the clock tree stage
  then places 65 ties a macro in them, one for each pair of ``A_BIST_BM[i]`` and ``A_BM[i]`` and one for ``A_DLY``,
  and blocks the rest of each piece. The pins-only build and the build with the ties have the same placed
  components and the same tree (latency 875.2 to 1,751.5 ps at the tree stage).
* ``make footprint`` holds die and pins to release 1.0's footprint and the rows to the layout's own floorplan
  (``build/1_floorplan.def``), and it names every row that is not release 1.0's. On a stage between the grid and
  the tree the row pieces must be absent (``--rows-out``).
* ``make views`` holds each grade's LEF to release 1.0's outline and pins as well, written as a LEF abstract from
  the committed footprint (``scripts/footprint_lef.py``), because no LEF of release 1.0 is committed and the
  footprint carries every pin shape. The grade's LEF is still held to the 120 MHz LEF too.
* The first build with the ties stopped at the routing stage's last check on one router marker of kind ``Tie``
  on ``clknet_leaf_123_clk_root11808``, at the output pin of its ``sg13g2_buf_4`` driver, about 210 um from the
  nearest SRAM tie. The clock via swap read only ``LoosePatch`` and ``Open`` markers from the router's own check,
  so it had kept the swap there. It now reads ``Tie`` markers too (commit ``26e4ee6``, in the clock rule), and the 120 MHz build then
  routed with no marker. Reading them had been kept off because it changed the swap on release 1.4's layout
  (run r43), which release 2.0 no longer rebuilds. The pins-only build stopped at the same check on two markers
  before the change was taken into it, so release 1.0's pins need it as well. Its report was written over by a
  second start before it was read, so their kind is not known.

The eight row pieces, each 1,634 sites (784.3 um) long, are the only rows not in release 1.0's footprint:

.. code-block:: text

   footprint: row ROW_PIN_u_edge_mem.u_edge0.g_256.u_macro_316 is not release 1.0's
   ...
   footprint: row ROW_PIN_u_posterior_mem.u_post3.g_64.u_macro_71 is not release 1.0's
   footprint: PASS, die and 224 pins of build/final/ambleside_fec.def are release 1.0's, and its 597 rows are
   build/1_floorplan.def's (589 of release 1.0's, 8 new, 0 of release 1.0's not kept)

Result
------

.. list-table:: Main's flow (``193b6d9``) against this run's, settings on, both grades
   :header-rows: 1

   * - Figure
     - 120 MHz, main
     - 120 MHz, r48
     - 140 MHz, main
     - 140 MHz, r48
   * - Tied SRAM inputs beyond 10 um (largest, median distance)
     - 1,028 (58.5, 15.5 um)
     - 0 (8.8, 7.9 um)
     - 1,026 (63.5, 17.0 um)
     - 0 (8.8, 7.9 um)
   * - Tie cells of the SRAM inputs
     - 1,032
     - 520
     - 1,032
     - 520
   * - Asynchronous pins on a tie of their own within 10 um, no buffer
     - 4,335
     - 4,335
     - 4,337
     - 4,337
   * - Worst tie net into an SRAM pin, slow corner (curve 0.216 V)
     - 0.216 V, failing (``net10132``)
     - 0.047 V (``sram_tied_35``)
     - 0.219 V, failing (``net10888``)
     - 0.060 V (``sram_tied_486``)
   * - Rows
     - 589, release 1.0's
     - 597, eight pieces added
     - 589
     - 597, eight pieces added
   * - ``make footprint``
     - FAIL, 209 pins
     - PASS
     - PASS
     - PASS
   * - LEF against release 1.0's outline and pins
     - FAIL, 209 pins (by hand)
     - PASS (``make views``)
     - pass (by hand), but ``make views`` FAIL against main's 120 MHz LEF
     - PASS (``make views``)
   * - Spare modules, cells, farthest register (``make spares``)
     - 76, 1,064, 134.7 um
     - 76, 1,064, 136.2 um
     - 78, 1,092, 136.8 um
     - 78, 1,092, 136.8 um
   * - Register skew slow / fast (ns)
     - 0.135 / 0.050
     - 0.171 / 0.054
     - 0.132 / 0.053
     - 0.163 / 0.064
   * - Register insertion slow / fast (ns)
     - 1.644 to 1.779 / 0.706 to 0.756
     - 1.592 to 1.763 / 0.698 to 0.753
     - 1.597 to 1.729 / 0.684 to 0.738
     - 1.588 to 1.751 / 0.680 to 0.744
   * - SRAM clock lead slow / fast (ns)
     - 0.801 to 0.888 / 0.341 to 0.376
     - 0.819 to 0.883 / 0.357 to 0.373
     - 0.790 to 0.867 / 0.344 to 0.376
     - 0.798 to 0.867 / 0.343 to 0.374
   * - Flow's final timing, setup slow / hold fast (ns)
     - +0.362 / +0.117
     - +0.251 / +0.117
     - +0.287 / +0.110
     - +0.400 / +0.115
   * - Sign-off's slack and electrical, setup / hold (ns)
     - pass, +0.209 / +0.115
     - pass, +0.137 / +0.108
     - pass, +0.224 / +0.101, frozen **FAIL** (209 pins)
     - pass, +0.388 / +0.098, frozen pass
   * - Bound: setup functional, setup shift, hold (ns)
     - +0.556, **-0.034** (21 ends), +0.023
     - +0.790, +0.030, +0.069
     - **-0.200** (17 ends), +0.042, +0.042
     - +0.105, +0.302, +0.043
   * - ``make crosstalk``
     - FAIL (shift bound)
     - OPEN (glitch into data)
     - FAIL (functional bound)
     - OPEN (glitch into data)
   * - Failing victims, functional slow / fast
     - 1 (the tie net) / 1
     - 0 / 1
     - 1 (the tie net) / 3
     - 2 / 1
   * - ``make check``, router markers, antennas
     - pass, 0, 0
     - pass, 0, 0
     - pass, 0, 0
     - pass, 0, 0
   * - Cells without fill, standard-cell area
     - 58,092, 970,434 um2
     - 56,924, 957,189 um2
     - 58,175, 969,434 um2
     - 56,843, 958,604 um2

The SRAM ties pass in both grades and their nets are short (10.5 um of wire at most at 120 MHz), so the worst tie
net into an SRAM pin reaches 22% of its curve at 120 MHz and 28% in the grade, and no tie net is a victim. The
die, the pins and the LEF are release 1.0's in both grades, and the grade's ``[frozen]`` check passes again.
``make crosstalk`` ends open on glitches into data alone in both grades, the kind named open for each grade. The
asynchronous pins and the spare modules are as on main (the modules are two fewer in the 120 MHz macro than
release 1.4's 78, on main too). The cells fall by 1,168 at 120 MHz and 1,332 in the grade. Against the pins-only
build the 120 MHz macro has 435 cells fewer, with 512 ties fewer.

The 120 MHz pins-only build separates the pins from the ties. Its placed components and tree are those of the
build with the ties, and its tied SRAM inputs stay open (1,023 beyond the reach, 66.5 um at most). Against it the
ties cost the reset recovery about 0.2 ns. The flow's final setup slack falls from +0.448 to +0.251 ns, the
sign-off's setup slack from +0.324 to +0.137 ns and the scan-shift recovery bound from +0.158 to +0.030 ns, each
on ``rst_n`` into ``u_ingest.write_data``. Its sign-off hold slack is +0.115 ns against +0.108 ns. The reset
distribution from ``rst_n`` to those registers beside the history SRAM has two more ``sg13g2_buf_16`` stages after
the repairs with the ties in place, and which of the repairs added them was not traced. The register skew at the
slow corner is 0.181 ns in the pins-only build and 0.171 ns with the ties, so the rise over main's 0.135 ns came
with release 1.0's pins and the routing after them, not with the ties. Its functional bound is +0.695 ns and its hold bound +0.043 ns, and
its worst tie net into an SRAM pin reaches 89% of the curve at the slow corner.

Main's grade fails the functional setup bound under doubled coupling at -0.200 ns on 17 ends
(``u_shift.fine[89]`` into ``u_lane[11].u_node.min2[5]``), and the build with the ties holds it at +0.105 ns. That
difference was not traced to a cause either, and it can move with any change of the routing.

Checks seen failing
-------------------

* ``make footprint`` on main's final layout: 209 pins differ, FAIL (above). With ``--floorplan`` and without
  ``--rows-out`` on the placed layout of the build with the ties: ``rows differ from build/1_floorplan.def: 589 rows
  against 597, 8 lines not in both``, FAIL.
* ``flow/check_views.py --footprint`` against the LEF written from the footprint, on main's 120 MHz views:
  ``209 pins differ from build/reports/release_1.0.lef in direction, use, layer or shape, first bist_addr[0]``,
  FAIL. On the same views the 15 pins that main left in place, VDD and VSS among them, matched their shapes
  exactly.
* ``make ties`` on main's layouts: ``OPEN, 1028 faults, every one of a kind named open: sram-far`` (120 MHz) and
  1,026 (140 MHz). With the settings on, ``sram-far`` is named open only on stages before the tree
  (``TIE_STAGE=6_placed`` in CI), where the repair's ties still serve the SRAMs.

A ``[frozen]`` table for the 120 MHz configuration against the committed footprint was tried
(``start = "signoff/ambleside_fec.footprint.def"``, ``keep = ["pins", "pin_order", "outline"]``). The sign-off's
frozen check stopped with ``start.v holds no cell in ambleside_fec``, because the footprint holds die, rows and
pins alone. No release 1.0 layout with its cells is committed, and this run did not rebuild one (the footprint's
generator needs release 1.0's final DEF by its hash). The table was not added. The 120 MHz macro's pins and outline
are held by ``make footprint`` and ``make views``, and the grade's ``[frozen]`` against the 120 MHz layout passes.

Not run or not checked
----------------------

No full sign-off, kit DRC or LVS, ``make em``, scan simulation, ``make base-def-check`` or CI run was made on these
layouts. The CI steps ``footprint FOOTPRINT_STAGE=6_placed`` (pass, the row pieces absent as they must be) and
``ties TIE_STAGE=6_placed`` (open on ``sram-far`` alone) were run by hand on the 120 MHz build. The pins-only build
was made for the 120 MHz macro alone and taken through ``ties``, ``footprint``, ``clock_report``, ``crosstalk`` and
the sign-off's slack and electrical checks, not through ``views``, ``spares`` or ``check``. Main's ``make views``
at 120 MHz was not held to the LEF written from the footprint by its own target, which main lacks, but by the
same script by hand. Pin access to the SRAMs with the narrower halo was judged by the router alone (no marker, no
overflow). ``make timing`` stops on both grades, as on main's 120 MHz placed layout with the same report, at its
constraint check on the 76 and 78 spare flops, whose clock pins stay unconnected until an ECO takes them, so
the placed timing was read from the later stages alone. The layouts are in the build folders only and are not
kept.
