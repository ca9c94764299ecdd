Ambleside-FEC integration notes
===============================

Ambleside-FEC is one flat hard macro of 2,006.4 by 1,345.68 um on IHP SG13G2, with one clock, one asynchronous
reset and its own power grid up to TopMetal1. The chip places it, feeds its TopMetal1 supply straps from
TopMetal2 at least at both ends of each strap and connects its signal pins at three edges. These notes give what that takes. The ports
and their behaviour are specified in :doc:`interface`, and the reasons behind the figures in
:doc:`specification`.


Views
-----

``make gds`` builds the layout into ``build/final/``, and ``make views`` reads the final database from there and
writes the views into ``build/views/``. Every Liberty and SPEF file comes from the same routed layout. The slow
corner is 1.08 V and 125 °C, and the fast corner 1.32 V and −40 °C with the SRAMs at −55 °C.

.. list-table::
   :header-rows: 1
   :widths: 36 9 9 46

   * - File
     - Mode
     - Corner
     - Content
   * - ``build/final/ambleside_fec.gds``
     - both
     - both
     - Layout, with the kit's cell and SRAM layouts merged in
   * - ``build/views/ambleside_fec.lef``
     - both
     - both
     - Abstract: outline, signal pins with their antenna data, VDD and VSS on TopMetal1, and obstructions on
       Metal1 to TopMetal1 over the outline, cut back from the pins
   * - ``build/views/ambleside_fec_slow.lib``
     - func
     - slow
     - Timing model
   * - ``build/views/ambleside_fec_fast.lib``
     - func
     - fast
     - Timing model
   * - ``build/views/ambleside_fec_shift_slow.lib``
     - shift
     - slow
     - Timing model
   * - ``build/views/ambleside_fec_shift_fast.lib``
     - shift
     - fast
     - Timing model
   * - ``build/views/ambleside_fec_slow.spef``
     - both
     - slow
     - Extracted parasitics
   * - ``build/views/ambleside_fec_fast.spef``
     - both
     - fast
     - Extracted parasitics
   * - ``build/views/ambleside_fec.v``
     - both
     - both
     - Final netlist, scan chains included, filler cells left out
   * - ``build/views/ambleside_fec.sdc``
     - func
     - both
     - Functional constraints, written out flat from ``constraints/func.sdc`` as read on the final layout, input
       drivers included. They carry the data checks on the SRAMs' ``A_BIST_EN`` and the clear arcs left out of
       the search, but not the timer setting that turns that search on (``sta_preset_clear_arcs_enabled``), which
       a flat timing of the chip must set to time the clear of the SRAM enables (specification, Clocks, resets and
       port timing)
   * - ``build/views/ambleside_fec_shift.sdc``
     - shift
     - both
     - Scan shift constraints, written out flat from ``constraints/shift.sdc`` in the same way
   * - ``build/views/power_sources.toml``
     - both
     - both
     - Supply feed points for the sign-off IR-drop check (see Power)

Each timing model is written in a router session of its own, for one mode at one corner, with only that corner's
libraries loaded. With both corners loaded, a model can carry the slow corner's clock-to-output, which would hide
hold misses at the chip. The functional models are written from ``constraints/views.sdc``, which is the functional
SDC without the input driving cell, and the shift models from ``constraints/shift.sdc`` with the driving cell
left out in the same way, because the model would otherwise count the driver's delay into every arc. The shift
sessions read the SPEF that the functional session of their corner extracted. The arcs carry no OCV derate (a
model written with the derates set to 1.0 came out the same), so the chip's own derates apply to them as to any
cell.

The flow's extraction rules are nominal. As in sign-off, the wire capacitance is scaled by 1.12 for the slow
corner and 0.88 for the fast one, and resistance is left alone.

The shift models hold ``scan_en`` and ``scan_mode`` at 1. They differ from the functional models in one arc only,
the check on ``rst_n``, which in test mode reaches every flop directly (a setup of 0.122 ns at the slow corner and
0.043 ns at the fast one at the smallest slews, against −0.913 and −0.371 ns in functional mode, run r19). The scan flops' data and scan inputs
are timed in both modes, because the kit's setup and hold checks on them do not depend on the scan enable, so the
shift models still carry the functional paths and the same minimum period. What sets scan shift apart at the chip
is the shift SDC: the 40 ns clock, the case values and the 16 ns budget of every timed port.

The abstract obstructs each of Metal1 to TopMetal1 over the whole outline, except within the layer's minimum
spacing of each pin shape on that layer: 0.21 um around the signal pins on Metal2 to Metal4 and 1.64 um around
the TopMetal1 supply straps. ``flow/pin_access.py`` cuts them back in the written abstract. The chip's router and
grid can then reach every pin, and they still see the block's own metal as blocked. Metal1 and Metal5 hold no pins
and stay obstructed whole.

``make views`` ends with ``flow/check_views.py``, which fails unless every port of the RTL top is in the LEF and
in all four Liberty files with its direction, the LEF's size equals the die in the final DEF, and VDD and VSS are
TopMetal1 pins. Each obstruction must keep its layer's minimum spacing (from the technology LEF) from every pin
on that layer and cover the rest of the outline on Metal1 to TopMetal1. In each mode, every output's
clock-to-output at the fast corner must be below its slow one, and each model's library name, nominal voltage and
temperature must match its mode and corner, with a minimum period within its mode's clock. Each SDC must carry the
clock period and case values of the constraints it was written from, a driving cell on every input and a load on
every output. The figures below are from the layout of run r19 (commit ``8766fe4``).

.. list-table:: Timing views of the layout of run r19 (``make views``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Func, slow
     - Func, fast
     - Shift, slow
     - Shift, fast
   * - Clock-to-output, smallest slew and load
     - 2.253 to 3.137 ns
     - 0.932 to 1.197 ns
     - 2.253 to 3.137 ns
     - 0.932 to 1.197 ns
   * - Minimum period of ``clk``
     - 7.139 ns
     - 2.931 ns
     - 7.139 ns
     - 2.931 ns
   * - Clock tree, registers (max_clock_tree_path, rising, smallest slew)
     - 1.770 ns
     - 0.751 ns
     - 1.770 ns
     - 0.751 ns
   * - Clock tree, SRAM branch (min_clock_tree_path, rising, smallest slew)
     - 0.789 ns
     - 0.316 ns
     - 0.789 ns
     - 0.316 ns
   * - Worst setup and hold slack in the session
     - 1.194 and 0.189 ns
     - 3.020 and 0.090 ns
     - 0.549 and 0.189 ns
     - 2.571 and 0.090 ns

Note that the model's shortest clock path is the SRAM branch, which leads the registers on purpose (see Clock).
The models carry no port budgets. Those of each mode are in its SDC and under Port budgets below.

The 140 MHz grade
~~~~~~~~~~~~~~~~~

``make GRADE=140 gds views`` builds the 140 MHz grade under ``build/grade_140/`` and writes the same set of files,
under the same names, into ``build/grade_140/views/``. The grade's abstract has the 120 MHz macro's size, pins,
pin layers and shapes, and obstructions, so the chip can take either grade in the same place with the same
routes to its pins and the same supply feed. Only the pins' antenna figures differ, because they come from each
layout's own wires. ``make views`` for the grade fails unless its LEF matches the 120 MHz one in all but those
figures (``flow/check_views.py --footprint``), and for either grade unless its size, pins, pin layers and shapes
are release 1.0's. The netlist, the parasitics and the timing models are the grade's
own, and its functional SDC has a period of 7.142 ns. The chip must time the block with the views of the grade
that it places. The port budgets are the same in nanoseconds for both grades.

.. list-table:: Timing views of the 140 MHz grade, layout of run r25 (``make GRADE=140 views``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Func, slow
     - Func, fast
     - Shift, slow
     - Shift, fast
   * - Clock-to-output, smallest slew and load
     - 2.350 to 3.257 ns
     - 0.945 to 1.233 ns
     - 2.350 to 3.257 ns
     - 0.945 to 1.233 ns
   * - Minimum period of ``clk``
     - 6.916 ns
     - 2.868 ns
     - 6.916 ns
     - 2.868 ns
   * - Clock tree, registers (max_clock_tree_path, rising, smallest slew)
     - 1.763 ns
     - 0.733 ns
     - 1.763 ns
     - 0.733 ns
   * - Clock tree, SRAM branch (min_clock_tree_path, rising, smallest slew)
     - 0.753 ns
     - 0.318 ns
     - 0.753 ns
     - 0.318 ns
   * - Worst setup and hold slack in the session
     - 0.226 and 0.238 ns
     - 2.299 and 0.093 ns
     - 0.326 and 0.238 ns
     - 2.493 and 0.093 ns

The grade's outputs leave up to 0.12 ns later than the 120 MHz macro's at the slow corner (2.253 to 3.137 ns, run
r19). The cause was not looked into, since every output of both grades meets its budget in the sign-off.


Outline and pins
----------------

The die is 2,006.4 by 1,345.68 um (``DIEAREA`` of ``build/final/ambleside_fec.def``), and the macro's LEF size
is the same. Each signal pin is 0.2 um wide and reaches 0.72 um in from the die edge.

.. list-table:: Pins by edge, from the final DEF
   :header-rows: 1
   :widths: 10 42 20 28

   * - Edge
     - Ports
     - Layers
     - Position
   * - West
     - ``s_axis_*``, ``phase_corr``, ``phase_valid`` (24 pins)
     - Metal3
     - y 353.2 to 408.7 um
   * - East
     - ``m_axis_*`` (34 pins)
     - Metal3
     - y 368.3 to 412.9 um
   * - South
     - ``clk``, ``rst_n``, ``scan_*``, ``bist_*`` (164 pins)
     - Metal2 and Metal4
     - x 841.0 to 1,165.4 um
   * - North
     - none
     -
     -

Every release keeps release 1.0's die, pins and pin order, and both grades copy their pins from release 1.0's
footprint (``signoff/ambleside_fec.footprint.def``). ``make footprint`` holds the final layout's die and pins to that
footprint, and ``make views`` holds each grade's LEF to release 1.0's outline and pins, written from the same file
as a LEF abstract by ``scripts/footprint_lef.py``.

The rows are inside the macro and the chip never sees them. Release 2.0 keeps release 1.0's 589 rows and adds eight
row pieces, one along the pin edge of each SRAM (``ROW_PIN_*``, 1,634 sites each). Each piece lies between 4.5 and
6 um from its macro's pins, inside the 6 um halo, and holds only the tie cells of that macro's tied inputs, so
that each tie lies within 10 um of its pins (run r48). The rest of each piece is blocked. ``make footprint`` holds
the rows to the layout's own floorplan, and fails when a row of release 1.0 is missing or changed in name, origin,
orientation or sites, or when a row that is not release 1.0's is named other than ``ROW_PIN_*`` (run r53).

The macro uses Metal1 to Metal5 for signals and TopMetal1 for its grid, and its LEF obstructs all six layers over
the outline except around the pins (see Views). The chip may route only TopMetal2 over the block. The south pins face the corridor between the macro
stacks, toward the chip's memory test controller.


Power
-----

The supply pins are the block's TopMetal1 straps. They run north to south, 2.2 um wide, one VDD and one VSS in
every 75.6 um, from y 11.1 to 1,334.6 um.

.. list-table:: TopMetal1 supply straps (final DEF)
   :header-rows: 1
   :widths: 12 48 40

   * - Net
     - Strap centers
     - Count
   * - VDD
     - x = 66.78 + 75.6k um, k = 0 to 25, and short pieces at x = 17.6 and 1,976.12 um
     - 26 full straps and 8 pieces
   * - VSS
     - x = 28.98 + 75.6k um, k = 0 to 26
     - 27 full straps

The chip feeds them from TopMetal2, which the block leaves to the chip. The block needs every full strap fed at
both of its ends, at the north and the south edge, and it has been measured with two feeds:

* Ends only. One TopMetal2 strap along the north edge and one along the south edge, over the straps' last
  2.2 um, with a TopVia2 array on each strap end of its own net, and no TopMetal2 over the rest of the block.
  Every full strap gets two feed points, 56 on VDD and 54 on VSS. The four short VDD pieces beside the outer
  macros reach neither edge and draw their current through the block's own grid.
* Grid. TopMetal2 straps running east to west at the same 75.6 um pitch for each net, 2.2 um wide, the first
  VDD strap 18.9 um above the block's lower edge and each VSS strap half a pitch above its VDD strap, with a
  TopVia2 array at each crossing of like nets. The feed points are the crossings only, not the whole length of
  each strap: 481 points on VDD and 459 on VSS, each TopMetal1 piece getting at least one.

``flow/feed_points.py`` computes the points from the final DEF and writes them as sign-off's ``[power]``
sources::

    python3 flow/feed_points.py --pitch 75.6 --offset 18.9 build/final/ambleside_fec.def
    python3 flow/feed_points.py --ends build/final/ambleside_fec.def

A chip grid with another pitch or phase changes the points, and the script should be run again with the chip's
figures once the block is placed.

.. list-table:: Static IR drop by feed, release layout (sign-off runs r19 and r20)
   :header-rows: 1
   :widths: 24 16 20 20 10

   * - Feed
     - Feed points, VDD / VSS
     - Worst drop, VDD
     - Worst drop, VSS
     - Run
   * - Strap ends only
     - 56 / 54
     - 0.216% (2.59 mV)
     - 0.198% (2.38 mV)
     - r20
   * - TopMetal2 grid, 75.6 um
     - 481 / 459
     - 0.067% (0.81 mV)
     - 0.058% (0.70 mV)
     - r19

The block drew 28.6 mW in both runs, from the testbench's sustained workload on the final netlist at the typical
corner (1.2 V, 25 °C) and 120 MHz. Fed at the ends alone, the worst drop is near mid-height, at a clock buffer near
(1,212, 809) um, about half a strap from either edge. On the layout of r13 the same feeds gave 0.207% and 0.206%
(run r16) and 0.066% and 0.060% (run r13). The sign-off configuration includes the grid's points from
``signoff/ambleside_fec.power.toml``, which the script generates, and sign-off fails if that file differs from the
``build/views/power_sources.toml`` of the layout just built. After a layout change the new file is committed in its
place. The ends-only points are in ``signoff/ambleside_fec.power_ends.toml``, which ``make feed_ends`` holds to
the layout just built and ``make ir_ends`` judges (``-D feed_points=`` selects the file).

The 140 MHz grade has the same straps and feed points and draws 33.1 mW at 140 MHz. Its worst drop is 0.249% on
VDD and 0.241% on VSS fed at the strap ends, and 0.059% on each rail with the grid (run r25).

A cell sees the chip's drop down to the feed points plus the block's drop from them, so the 3% of each rail is
shared out between the two levels. Fed at the strap ends alone, the block takes 0.22% at 120 MHz and 0.25% in the
140 MHz grade, and the chip must hold its own drop at the strap ends within the remaining 2.75%. Feed points added between the ends can only lower the
block's share, so 0.25% bounds it for either grade in any chip that feeds at least both ends of every strap. With the 75.6 um grid
the block's share falls to 0.07%. A chip that feeds only one end of a strap, or leaves a strap unfed, is outside
both figures and must be measured again with its real points.

The block has no decoupling capacitance of its own. The kit's decap cells break rule M1.b beside some standard
cells, so the rows are filled with plain fill cells only (``sg13g2_fill_*``). Any decoupling the supply needs must
come from the chip, outside the block or in its pads.


Electromigration
----------------

The block's wires and vias are held to the kit's current limits, from the SG13G2 Process Specification (Rev.
1.2, section 2.15) for 11 years at 105 °C with under 0.01% failures. The document gives one maximum for each
metal and via and no RMS or peak limit for any layer, so each maximum is applied to the average current.

.. list-table:: Average current limits
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Limit
   * - Metal1
     - 0.36 mA for widths of 0.16 to 0.36 um, 1 mA/um above
   * - Metal2 to Metal5
     - 0.6 mA for widths of 0.2 to 0.3 um, 2 mA/um above
   * - TopMetal1
     - 15 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2 (the chip's)
     - 10 mA per cut

``make em`` checks the final layout in two parts and fails if any element is over its limit. Otherwise it ends
open, because the RMS of the clock tree cannot be judged without an RMS limit, and ``tb/pending`` lists it. It
reads the
workload's activity and the typical cell powers from the sign-off's output folder of the same layout, so in
``make signoff`` it runs after the sign-off, and on its own it fails when that folder is missing or holds
another layout.

The grid part solves VDD and VSS with every rail, strap and via, the SRAMs' supply pins and the cells' supply
pins, at three sets of cell powers on the sustained workload: the sign-off's own at the typical corner (28.8 mW
at 120 MHz in run r31) and the slow and fast corners' from the same activity (24.2 and 35.5 mW). Each set is fed once at
the points of the TopMetal2 grid and once at the strap ends alone. The slow corner draws less current than the
typical one and the fast corner (1.32 V) the most. The limits hold at 105 °C and are not derated here. At the
slow corner, 125 °C, the worst element takes 22.3% of its limit (run r31), so the check holds there as long as the kit's
limit at 125 °C is at least a quarter of that at 105 °C. The chip's TopVia2 array at a feed point carries at most 0.83 mA, and one cut would
do.

The net part takes every net's wire and pin capacitance from the slow and fast hand-off parasitics and its
transitions per second from the workload. Each transition moves the charge C·V through the wire next to the
driver, so C·V times the transitions per second is the average current there, charging and discharging counted
alike. That current is laid on the net's narrowest wire of each layer and on each of its vias, so every segment
is judged with at least its own current. For RMS and peak, each transition is taken as a triangle as wide as
the driver's fastest 20 to 80% transition, which overstates both. Each grid figure below names the corner,
feed and net of its solve.

On the layouts of release 1.3 (run r35) the worst grid element takes 11.3% of its limit at 120 MHz and 16.7% in
the grade, the worst clock net 21.3% and 27.2% and the worst signal net 1.4% and 1.5%, all at the fast corner. The
check now holds each net's RMS current to its average limit as the stand-in for the RMS limit that the kit does not
give, and ends open: 60 clock nets of the 120 MHz macro and 99 of the grade exceed it at the fast corner, up to 235%
and 275%, beside the clock buffers. The table below is that of release 1.2, with the same method.

.. list-table:: Worst element as % of its average limit (run r31, layouts of release 1.2)
   :header-rows: 1
   :widths: 28 36 36

   * - Element
     - 120 MHz macro
     - 140 MHz grade
   * - Grid rail, strap or cell supply pin
     - 11.9%: Metal1 at a cell's supply pin, 43 uA in 0.26 um (fast, strap ends, VDD)
     - 14.8%: Metal1 at a cell's supply pin, 53 uA in 0.26 um (fast, strap ends, VSS)
   * - Grid via
     - 3.0%: TopVia1, 83 uA in 2 cuts (fast, strap ends, VDD)
     - 3.6%: TopVia1, 101 uA in 2 cuts (fast, strap ends, VDD)
   * - Feed point on a TopMetal1 strap
     - 2.1%: 0.70 mA (fast, strap ends)
     - 2.6%: 0.86 mA (fast, strap ends)
   * - Clock net
     - 23.5%: ``clknet_6_6_0_clk_root12067``, 84 uA in a 0.16 um Metal1 wire (fast)
     - 18.8%: ``clk_root11835``, 75 uA in a single-cut Via1 (fast)
   * - Signal net
     - 1.7%: ``net1944``, 6.8 uA in a single-cut Via1 (slow)
     - 1.4%: ``u_ingest.spacing[0]``, 5.0 uA in a 0.16 um Metal1 wire (fast)
   * - Clock net, RMS against the average limit (not judged)
     - 149% at slow, 255% at fast (``clknet_6_6_0_clk_root12067``, 0.92 mA)
     - 123% at slow, 219% at fast (``clk_root11835``, 0.87 mA)

With the TopMetal2 grid the worst rail takes 11.6% of its limit at 120 MHz. Signal nets stay within 35% of the
average limit even in RMS. The RMS of the clock tree is open: the kit gives no RMS limit, and measured against the
average limit as a stand-in, 4 clock nets at the slow corner and 63 at the fast one exceed it at 120 MHz (11 and
112 in the 140 MHz grade), all in the narrowest Metal1 wire or the single-cut Via1 next to a clock buffer. RMS
limits from the foundry of at least 0.92 mA for a 0.16 um Metal1 wire and 0.88 mA for one Via1 cut would cover
both grades as laid out. Run r30 gives the same check on the layouts of release 1.1.

Release 1.4's clock rule and two-cut vias took the nets over the stand-in to 20 at 120 MHz and 29 in the grade,
and release 1.6 widens the trunk drivers' taper pieces, which leaves 13 and 25 (run e07). At 120 MHz the worst is a
0.20 um Metal2 piece that could not be widened beside a data wire, and in the grade 0.16 um Metal1 at a driver's
pin. The rest sit on single and two-cut Via1s beside the drivers. RMS limits of at least 0.96 mA for a 0.20 um
Metal2 wire, 0.83 mA for a 0.16 um Metal1 wire, 0.82 mA for one Via1 cut and 0.94 mA for two would cover
release 1.6 as laid out.

Metal density and fill
----------------------

The block's abstract obstructs Metal1 to TopMetal1 over the whole outline but for the narrow gaps around its pins,
so the chip's fill cannot reach inside it, and the block carries its own. ``flow/metal_fill.tcl`` fills the core
after the last routing change. On Metal1 to Metal5 it draws squares of 5, 3, 2 and 1 um, 0.6 um from every wire,
pin and other fill shape, and on TopMetal1 squares of 10 and 5 um, 4.9 um from the straps. The fill belongs to
no net. It is in the final DEF (``FILLS``) and in the GDS on datatype 22 of each layer. The 10 um margin at the
die edge has none, and neither has TopMetal2, which is the chip's.

.. list-table:: Density of the block with its fill, in % (global: release layout, run r20; windows: run r15)
   :header-rows: 1
   :widths: 16 22 20 22 20

   * - Layer
     - Kit's global bounds
     - Global
     - 800 um windows (kit: 25 to 75)
     - Left to the chip
   * - Activ
     - 35 to 55
     - 32.50
     - 32.11 to 35.71 (kit: 25 to 65)
     - global minimum
   * - GatPoly
     - at least 15
     - 23.67
     -
     -
   * - Metal1
     - 35 to 60
     - 40.45
     - 39.05 to 42.90
     -
   * - Metal2
     - 35 to 60
     - 36.36
     - 25.42 to 41.74
     -
   * - Metal3
     - 35 to 60
     - 35.82
     - 26.36 to 40.53
     -
   * - Metal4
     - 35 to 60
     - 42.75
     - 29.85 to 46.54
     -
   * - Metal5
     - 35 to 60
     - 45.86
     - 34.07 to 50.97
     -
   * - TopMetal1
     - 25 to 70
     - 44.89
     -
     -
   * - TopMetal2
     - 25 to 70
     - 0
     -
     - all of it

The window figures were measured on the layout of r13 with the same fill. On the release layout every window
rule passed again (run r20), with no figure reported for passing windows.

The 140 MHz grade's layouts of releases 1.4 and 1.5 miss one window rule: Metal2 covers 24.15% and 24.13% of the
window from (800, 400) to (1600, 1200), against the kit's 25% (``M2Fil.h``), and release 1.5's 120 MHz layout has
25.02% there. Release 1.6 fills such windows again more densely and judges every window of Metal1 to Metal5 with
``make eco-density``, so its layouts of both grades keep every window at 25% or more (run e07). On release 1.6
every window rule holds inside the block. Release 2.0's fill stage keeps every window at 25% or more itself
(``make density``; lowest Metal3 28.97% and 26.05%), and the kit's density deck on its GDS fails only the two global
rules below (run r55). Two global rules, which the kit sets for the whole die, are left to the chip. The block's
Activ comes from its cells and SRAMs and stays at 34.6% of its area in release 2.0 (32.5% in release 1.4), so the
rest of the chip must carry what the block lacks to reach 35%. TopMetal2 over the block is the chip's grid and the chip's
fill, and counts toward the chip's own 25 to 70%. The sign-off of the block runs the density rules only with
``-D decks=signoff/ambleside_fec.density.toml``, because these two rules fail at the block level.

The fill adds capacitance to the block's wires. The flow's extraction counts it, at 6.2% of the signal wires'
capacitance, and takes 24 ps from the worst register path at the slow corner. The sign-off's extraction leaves
fill out, so its slack is that much optimistic on a filled layout. The timing views and SPEF in the Views
section are written by the flow's extraction, so they count the fill.


Clock
-----

``clk`` is the only clock, 120 MHz (140 MHz in the 140 MHz grade) in functional mode and 25 MHz in scan shift. Its pin is at the middle of the
south edge (x 1,003.2 um, Metal2), and the tree is rooted at the die's center. The figures below are from
``build/reports/clock_12_final.txt``, written by ``make clock_report`` on the layout of run r19.

.. list-table::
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
   * - Register skew (5,997 registers)
     - 0.140 ns
     - 0.099 ns
   * - SRAM clock pins ahead of the registers' mean
     - 0.771 to 0.852 ns
     - 0.320 to 0.390 ns

In that layout the tree's first branching cell is 6.1 um from the die's center. The eight SRAMs' clock pins (``A_CLK`` and ``A_BIST_CLK``, 16 pins)
sit on a shorter branch, because the macros need about 1.0 ns of input hold at the slow corner. The chip should
balance its tree against the block's register insertion delay, the mean above or the model's
``max_clock_tree_path``, and not against the SRAM branch, which is the model's ``min_clock_tree_path``.


Reset
-----

``rst_n`` is active low. Its assertion reaches every flop asynchronously, and its release goes through two
two-flop synchronizers in ``u_reset_sync``. One releases the functional logic, and its first stage samples the
inverse of ``bist_en``, so BIST holds the functional logic in reset. The other releases the BIST port and the read
registers of the posterior and edge banks, which keep running during BIST. Inside the block the path from ``rst_n`` is bounded at 4.0 ns
(``constraints/reset.sdc``), and the port has no budget of its own.

The first beat accepted after reset is the one sampled at the third rising edge after ``rst_n`` rises. That
count holds only when ``rst_n`` rises away from a rising edge of ``clk``, so a chip that relies on it should
release ``rst_n`` from a flop on the falling edge. Otherwise the first beat can be at the third or the fourth edge.


Port budgets
------------

The chip owns the external delays below, counted from the mean clock arrival at the block's registers. The
minimum external delay of every timed port is 0. Every input is assumed driven like an ``sg13g2_buf_4`` and every
output loaded with 10 fF.

.. list-table:: External delays (``constraints/func_interfaces.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1
   :widths: 36 12 22 30

   * - Ports
     - Mode
     - External delay
     - Far side
   * - ``s_axis_*``
     - func
     - input 3.3 ns
     - Detector front end
   * - ``phase_corr``, ``phase_valid``
     - func
     - output 4.2 ns
     - Time-to-digital converter across the front end
   * - ``m_axis_*``
     - func
     - output 3.7 ns
     - Framer
   * - ``bist_*`` inputs
     - func
     - input 3.3 ns
     - Memory test controller
   * - ``bist_dout``
     - func
     - output 3.7 ns
     - Memory test controller
   * - ``scan_in``, ``scan_out``
     - shift
     - 16 ns each side
     - Tester
   * - Every other timed port
     - shift
     - 16 ns each side
     - Tester
   * - ``scan_en``, ``scan_mode``
     - both
     - constant
     - Tester or test controller
   * - ``rst_n``
     - both
     - none
     - Asynchronous

In functional mode the scan ports are also timed like the test controller's (input 3.3 ns, output 3.7 ns), while
the chains are idle.


Front end and framer
--------------------

The front end must load ``phase_corr`` as the whole offset of its slot boundaries at each ``phase_valid``, not add
it to the offset it has. One unit is 1/1024 slot and a positive value moves the boundaries earlier. The loop's gain
grows with the signal level, and the specification's Timing loop section gives it, so the loop gains in the
configuration packet should be chosen for the link's expected light.

Configuration packets can be sent at full rate in the seven cycles between the last slot of one codeword and the
first of the next, with their beats back to back. A packet applies from the codeword that follows it.

The framer should treat a status word with ``decoded`` clear as a failed codeword. ``no_pulse`` marks one without
light. A transmitted all-zero codeword looks the same, so the link must avoid it, for example by scrambling.


Memory test controller
----------------------

While ``bist_en`` is high, the controller owns the eight SRAMs through the ``bist_*`` ports and the functional
logic is held in reset. The controller must keep these rules, which are given edge by edge in :doc:`interface`:

* ``bist_men`` is low at every edge that samples ``bist_en`` low, at E1 to E3, and at the last edge that samples it
  high, with the edges counted as in :doc:`interface`. The macros forbid any access in the cycle before and after
  their BIST enable changes.
* The first access is presented at E4 and the macro performs it at E5.
* Read data comes four cycles after the read. A read sampled at edge n is on ``bist_dout`` for the controller to
  sample at edge n + 4, and it holds until the next read.
* ``rst_n`` must not be asserted while the controller is accessing a macro, because it also clears the BIST
  registers.

Leaving BIST behaves as the end of a reset, so the first slot beat is accepted at X3, the third edge that samples
``bist_en`` low.


Scan
----

Scan replaces every flop except the four of the two reset synchronizers, in eight chains from ``scan_in[i]`` to
``scan_out[i]``. They are stitched by placement, so their order is in the final netlist, and ``make scan-final``
traces and shifts them there: seven chains of 749 flops and one of 750 on the layout of run r19. Release 1.5
adds its new register to chain 0 in both grades, so that chain has 750 flops and its order changes around
``u_timing``, and the test patterns must be made again from the release's final netlist.

.. list-table:: Test inputs in each use
   :header-rows: 1
   :widths: 22 12 14 52

   * - Use
     - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - Functional
     - 0
     - 0
     - Clock gates follow their enables, ``rst_n`` goes through the synchronizers, ``scan_out`` carries no meaning
   * - Scan shift, 25 MHz
     - 1
     - 1
     - Every clock gate is open and the chains shift
   * - Scan capture
     - 1
     - 0
     - Each clock gate follows its functional enable, so registers of an idle unit keep their shifted values

``scan_en`` drives the test enable of every clock gate (``sg13g2_slgcp_1``). There are ten, all instantiated in
the RTL, and the scan stage would tie any that synthesis inferred the same way. The floorplan check traces each
test enable back to the port. ``scan_mode`` takes
``rst_n`` straight to every flop, bypassing both synchronizers, so ``rst_n`` must be high while shifting and
capturing, and a reset must follow any use of test mode. The sign-off times scan shift with both inputs at 1
(``constraints/shift.sdc``). Capture is not timed as a mode of its own. In functional mode both inputs must be
held low.

Spare cells and metal-only changes
----------------------------------

Both grades carry spare modules for changes after tape-out, 78 in the 120 MHz macro and 81 in the 140 MHz grade
(run r28). The layout pictures mark each module with a square. Every register lies within 150 um of a
module, and the implementation notes list the cells of a module and how they are placed.

.. list-table:: Names in the final netlist and DEF
   :header-rows: 1
   :widths: 45 55

   * - Name
     - Object
   * - ``spare_M_inv_0``, ``spare_M_inv_1``
     - inverters of module M
   * - ``spare_M_nand2_0``, ``spare_M_nor2_0``, ``spare_M_and2_0``, ``spare_M_or2_0``, ``spare_M_xor2_0``,
       ``spare_M_mux2_0``, ``spare_M_buf_0``
     - gates and the strong buffer
   * - ``spare_M_flop_0``
     - scan flop with reset
   * - ``spare_M_tielow_0`` to ``spare_M_tielow_2``, ``spare_M_tiehigh_0``
     - tie cells, driving the nets ``spare_M_low_0`` to ``spare_M_low_2`` and ``spare_M_high_0``

The spares are fixed and marked do-not-touch. A change takes a spare by first clearing that mark on the cell and
its tie net, then moving the input pins from the tie net to the new signals and hanging the outputs on their
loads. The cells stay where they are, so only wires and vias change. The route that ``make spare_trial`` follows
on a scratch copy of the final layout is:

#. Remove the metal fill.
#. Start incremental global routing, make the connections, and delete the wires of every net whose pins changed,
   the tie net included.
#. End incremental global routing and run the detailed router on those nets.
#. Put the fill back with the rules of the metal fill stage, and write the DEF and the netlist.
#. Run the sign-off command's ``frozen`` check with ``keep = ["base_layers"]`` against the released layout, and
   its equivalence check against the changed RTL, then the full sign-off.

A spare flop has its clock tied low and its reset tied inactive. A change that uses one connects ``CLK`` to the
output of the nearest clock-tree leaf buffer, which then drives one more sink, and ``RESET_B`` to the nearest
buffer of the synchronized reset if the new register needs a reset. The tree's timing must then be checked again,
since that leaf's load grows. The flop is a scan flop, so it can join a chain by metal, with ``SCE`` on the
``scan_en`` tree and ``SCD`` between two neighbours of a chain. That lengthens one chain by one flop and changes
the chain's order, so the test patterns must be made again. Without such a change the spares stay out of the
chains, and the chain lengths are those given under Scan.

Release 1.5 uses six spares in each grade, the flop, multiplexer, OR gate and strong buffer of module 8 and the AND
and OR gates of module 16, as the implementation notes list. Its tie cells stay in place with nothing to drive.
The change alters Metal1 to Metal5 and Via1 to Via4 and no layer below Metal1, and every cell, the pins and the
outline stay where the base has them, which the sign-off's ``frozen`` check holds.
