r53: the tie, footprint, release bench and crosstalk checks held to their whole rule
====================================================================================

Three of the project's checks passed on inputs that break the rule they stand for. ``make ties`` judged the tied
SRAM inputs it found on tie nets and never asked whether all of them were there, ``make footprint`` held the
layout's rows only to its own floorplan, and ``make bench-release`` took any failure of a phase_limit case that
printed no other kind of mismatch, a watchdog stop included. Each check was changed at that point, run on bad
inputs made for it and on good layouts, and run before the change on the same bad inputs. The 140 MHz grade's
crosstalk check also left a kind of miss open that its pending row no longer describes, and it is now closed.

The good layouts are the final, placed and floorplan DEFs of both grades from the main line's build of 16:03
(120 MHz, final DEF SHA-256 ``126ed6b0...``) and 16:04 (140 MHz, ``90c97511...``), copied into
``build/good/120`` and ``build/good/140``. Every bad input is one of them with a line or two edited, kept under
``build/bad``. Each check ran with ``BUILD`` pointing at those folders, so the commands are the Makefile's own.

Tied SRAM inputs
----------------

``flow/tie_check.py`` now takes the tied inputs from the SRAMs' LEF views, every pin whose name less its index is
in ``sram_tied_levels`` (``A_BM[63:0]``, ``A_BIST_BM[63:0]`` and ``A_DLY``), on every SRAM of the layout. That is
129 pins a macro and 1,032 in all. A pin that is not among those found on a tie net fails, as ``on no signal net``
when the NETS section does not hold it (a pin wired to a supply in SPECIALNETS reads so too) and as ``untied`` when
its net has no tie cell behind it. The level check is unchanged. Every tie cell of the layout must also drive at
least one pin.

.. code-block:: text

   make ties BUILD=build/bad/ties_floating
   ties: 1031 tied SRAM inputs of 1032 on 519 tie cells (512 shared, at most 2 pins, limit 2), bound 10.0 um, ...
   ties: faults 2 tie cells driving nothing, 1 on no net
   ties: u_edge_mem.u_edge2.g_256.u_macro/A_DLY is on no signal net
   ties: tie cell _63940_ drives no pin
   ties: tie cell tie_sram_162 drives no pin
   ties: FAIL, 3 faults

.. list-table:: make ties, before and after the change
   :header-rows: 1
   :widths: 46 27 27

   * - Input (120 MHz final DEF)
     - Before
     - After
   * - ``A_DLY`` of ``u_edge2`` taken off ``sram_tied_162``
     - PASS, 1031 inputs, exit 0
     - FAIL, on no signal net
   * - the same pin moved to the logic net ``_12340_``
     - PASS, exit 0
     - FAIL, untied
   * - the same pin added to ``VDD`` in SPECIALNETS
     - PASS, exit 0
     - FAIL, on no signal net
   * - ``tie_sram_162`` made a low tie
     - FAIL, held at 0
     - FAIL, held at 0
   * - good layout, 120 MHz and 140 MHz final
     - PASS
     - OPEN, one tie without load
   * - good layout, both grades placed (``TIE_STAGE=6_placed``)
     - OPEN, SRAM inputs far
     - OPEN, SRAM inputs far, one tie without load

The new rule found a tie cell without a load in both good layouts, ``_63940_`` at 120 MHz and ``_61842_`` in the
grade. Synthesis holds the eight ``scan_out`` ports low through that tie and a buffer for each port. The scan
stage (``flow/scan_stitch.tcl``) connects each port to its chain and removes the buffer left without a load, and
the tie behind the eight buffers stays. The 1,032 inputs of both layouts were all found, at their level, within
8.8 um of their ties. The scan stage now takes that tie out too, and the kind ``unloaded`` is no longer open. The
layouts built after that change, with one tie for each SRAM input (``sram_tie_fanout`` 1), pass ``make ties``
and ``make footprint``. They are the 120 MHz layout of 16:30 (final DEF SHA-256 ``b598b260...``) and the grade's
of 16:37 (``039a1f9f...``), copied into ``build/good2``:

.. code-block:: text

   make ties BUILD=build/good2/120
   ties: 1032 tied SRAM inputs of 1032 on 1032 tie cells (0 shared, at most 1 pins, limit 1), bound 10.0 um, distance largest 8.7 um, median 7.4 um; 0 beyond the bound, 0 behind buffers
   ties: PASS, 0 faults

Rows
----

``scripts/check_footprint.py`` now fails when any row of release 1.0's footprint is missing from the layout or
differs in origin, orientation or sites, and when a row that is not release 1.0's is named other than
``--rows-new`` (``ROW_PIN_*``, the pin-edge pieces). The rows are still held to the layout's own floorplan too.

.. code-block:: text

   make footprint BUILD=build/bad/fp_row100
   footprint: row ROW_100 of release 1.0 is not kept: missing
   footprint: FAIL, 1 differences in build/bad/fp_row100/final/ambleside_fec.def

.. list-table:: make footprint, before and after the change
   :header-rows: 1
   :widths: 46 27 27

   * - Input (floorplan and final DEF edited alike)
     - Before
     - After
   * - ``ROW_100`` removed from both
     - PASS, "588 of release 1.0's, 8 new, 1 of release 1.0's not kept"
     - FAIL
   * - ``ROW_100`` one site shorter, from one site further east
     - PASS, 9 new
     - FAIL, not kept and new
   * - a ninth piece ``ROW_EXTRA`` added above ``u_edge0``
     - PASS, 9 new
     - FAIL, new and not ``ROW_PIN_*``
   * - good layout, both grades final
     - PASS
     - PASS, 589 of release 1.0's, 8 new
   * - good layout, both grades placed (``FOOTPRINT_STAGE=6_placed``)
     - PASS
     - PASS, 589 of release 1.0's, 0 new

Cases on release 1.4
--------------------

In ``bench_cases`` a phase_limit case on release 1.4 now counts as failing on the bit only if all of these hold:
its result line reads ``BENCH FAIL test=NAME: N mismatches, 0 assertion errors after reset`` with a first
mismatch on the bit, its log has exactly that one ``BENCH`` line, and its log has at least one ``MISMATCH`` line,
every one of the form ``word W (status) has phase_limit 0, expected 1, phase_corr C``. A run the bench stopped
at its twelfth reported mismatch (``mismatches, stopped``) is refused, because it never checked the rest of its
case. The release runs of run r51 report 1 to 10 mismatches a case, so none of them stops.

The bad input is a stand-in for the case runner, ``tests/cases/release_bench_stand_in.sh``, given as
``BENCH_CASES``. The eleven other cases pass, and ``MODE`` makes the six phase_limit cases fail in one of these
ways: a watchdog stop with no mismatch (``watchdog``), the bit's mismatch followed by a ``phase_corr`` mismatch
(``other``), the bit's mismatch with one assertion error after reset (``late``), a run stopped at the mismatch
limit (``stopped``), a failure with no mismatch line (``nomismatch``), and a failure on varying latency
(``latency``). With ``MODE=good`` they fail on the bit alone.

.. list-table:: make bench-release, before and after the change
   :header-rows: 1
   :widths: 46 27 27

   * - Failure of the six cases
     - Before
     - After
   * - watchdog, no mismatch
     - accepted, exit 0
     - refused, exit 1
   * - the bit and a ``phase_corr`` mismatch
     - refused
     - refused
   * - the bit and an assertion error after reset
     - accepted
     - refused
   * - stopped at the mismatch limit
     - accepted
     - refused
   * - no mismatch line
     - accepted
     - refused
   * - latency varies
     - accepted
     - refused
   * - the bit alone
     - accepted
     - accepted

.. code-block:: text

   MODE=watchdog make bench-release BUILD=build/bench BENCH_CASES="bash tests/cases/release_bench_stand_in.sh"
   bench: unexpected results on the RTL of afd7b67 for: limit_stop limit_reset extremes limit_ends limit_edges limit_back_to_back

On the real simulations the check gives run r51's result. ``make bench-release`` took 31 s, and ``make
bench-netlist`` on release 1.4's final netlists from run r50's rebuild took 2 min 24 s at 120 MHz and 2 min 21 s
for the grade (``GRADE=140``). ``make bench-cases``, whose rule for passing cases is unchanged, passed all 17
cases on this commit's RTL in 31 s.

.. code-block:: text

   FAIL limit_reset: BENCH FAIL test=limit_reset: 1 mismatches, 0 assertion errors after reset; first MISMATCH edge 134918: word 89 (status) has phase_limit 0, expected 1, phase_corr -2048
   bench: on the RTL of afd7b67 exactly the phase_limit cases fail, each on phase_limit: limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes
   bench: on the netlist .../r16b/final/ambleside_fec.v exactly the phase_limit cases fail, each on phase_limit: limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes
   bench: on the netlist .../r16b/grade_140/final/ambleside_fec.v exactly the phase_limit cases fail, each on phase_limit: limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes

Crosstalk of the grade
----------------------

``make crosstalk`` of the 140 MHz grade left ``glitch-data`` open, and ``make signoff-scripts`` took the open
result because ``tb/pending`` has a ``crosstalk`` row, although that row gives release 1.4's and 1.6's victims and
not the grade's present one. The grade's final layout has a victim of its own, ``_19980_``, whose glitch into
``rebuffer4809/A`` reaches the curve. The kind is no longer open for the grade, as for the 120 MHz macro, so the
check fails on it. The session reports of the 16:04 layout were copied into ``build/xt140/reports`` and judged
again with ``flow/crosstalk.py`` (1 min 15 s):

.. code-block:: text

   python3 flow/crosstalk.py --reports build/xt140/reports --views .../grade_140/views --design ambleside_fec \
       --environment constraints/environment.sdc --open glitch-data
   crosstalk: OPEN, every miss is of a kind named open: glitch-data
   ... --open
     glitch of 0.626 V, 0.071 ns on _19980_ into rebuffer4809/A (combinational, curve 0.626 V) at the fast corner in the functional mode, hold
   crosstalk: FAIL, kinds not open: glitch-data

The sessions themselves did not run again here, and ``make GRADE=140 crosstalk`` was not run in full.

Bad layouts kept
----------------

``tests/cases/bad_layouts.sh BUILD WORK`` makes the four tie edits and the three row edits above from any built
layout and runs ``make ties`` or ``make footprint`` on each. It fails unless every edit fails its check with the
fault it was made for. It finds the tie of ``u_edge2``'s ``A_DLY`` in the layout, so it does not depend on the
ties' names. On the 16:30 and 16:37 layouts it ends ``bad layouts: PASS, every edit fails its check`` (about 55 s
a grade). With the tie and footprint scripts of ``0b3fd53`` in place it fails:

.. code-block:: text

   bad layouts: make ties does not fail ties_floating on 'A_DLY is on no signal net' (exit 0)
   bad layouts: make ties does not fail ties_logic on 'A_DLY is on _00002_, which no tie cell holds' (exit 0)
   bad layouts: make ties does not fail ties_supply on 'A_DLY is on no signal net' (exit 0)
   bad layouts: make ties fails ties_level: A_DLY is held at 0, not 1
   bad layouts: make footprint does not fail rows_removed on 'row ROW_100 of release 1.0 is not kept: missing' (exit 0)
   bad layouts: make footprint does not fail rows_moved on 'row ROW_100 of release 1.0 is not kept: ROW ROW_100' (exit 0)
   bad layouts: make footprint does not fail rows_extra on 'row ROW_EXTRA is new and not ROW_PIN_' (exit 0)
   bad layouts: FAIL

It is not run in CI.

Commands
--------

The bad DEFs were made with ``sed`` from the good ones, for example the logic net and the ``ROW_100`` cases:

.. code-block:: text

   pin='( u_edge_mem.u_edge2.g_256.u_macro A_DLY )'
   sed -e "s/^    - sram_tied_162 ( tie_sram_162 L_HI ) $pin/    - sram_tied_162 ( tie_sram_162 L_HI )/" \
       -e "s/^    - _12340_ ( _44033_ B ) ( _44031_ Y )/& $pin/" build/good/120/final/ambleside_fec.def \
       > build/bad/ties_logic/final/ambleside_fec.def
   sed '/^ROW ROW_100 /d' build/good/120/1_floorplan.def > build/bad/fp_row100/1_floorplan.def

and each check ran as, for example:

.. code-block:: text

   make ties BUILD=build/bad/ties_logic
   make ties BUILD=build/good/120 TIE_STAGE=6_placed
   make GRADE=140 footprint BUILD=build/good/140 FOOTPRINT_STAGE=6_placed
   MODE=late make bench-release BUILD=build/bench BENCH_CASES="bash tests/cases/release_bench_stand_in.sh"
   make bench-netlist BUILD=build/bench_real NETLIST_FILE=.../r16b/final/ambleside_fec.v

The runs before the change used the scripts and the Makefile of the main line at ``0b3fd53``.

Not run
-------

No layout was built and no part of the sign-off ran. ``make bench-final`` did not run. A tie cell without a load
was seen alone only as the scan stage's leftover tie. In the edits it comes with the fault of the pin taken off it
(``tie cell tie_sram_322 drives no pin`` on the 16:30 layout).
