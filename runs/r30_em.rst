r30: electromigration of the release 1.1 layouts
================================================

The sign-off measures static drop and power and no current density, so release 1.1 went out without an
electromigration analysis (design review R29). ``make em`` was added at commit ``bb620ae`` and run on the build of
r26, both grades, with the sign-off output folders of that build. Both passed, the 120 MHz macro in 4 minutes 37
seconds and the 140 MHz grade in 5 minutes 14 seconds, on four threads::

    make em
    make GRADE=140 em

The limits are those of the SG13G2 Process Specification (Rev. 1.2, section 2.15), for 11 years at 105 °C with
under 0.01% failures. The section gives one maximum per metal and via and no RMS or peak limit for any layer, and
each maximum is applied to the average current.

Method
------

The grid is solved by OpenROAD's ``analyze_power_grid -enable_em`` with VDD and VSS fed at the points of
``signoff/ambleside_fec.power.toml`` and, in a second solve, of ``signoff/ambleside_fec.power_ends.toml``. Each
point becomes a pin box on its TopMetal1 strap, stretched to the nearest via on either side, because the solver's
nodes on a strap lie at its vias alone. The cell powers at the typical corner are the sign-off's own, from its
``power/instances.tsv``. Those of the slow and fast corners come from OpenROAD's power analysis on the same
workload activity, the sign-off's ``activity/activity.tcl``, with the corner's Liberty and hand-off SPEF.

The solver's current file gives each resistor's ends and its current in amperes, and its report gives the largest
and the average current and compares them with no limit. It reads no ``DCCURRENTDENSITY`` from the technology
LEF. The unit was confirmed on the typical solve with the grid feed: the TopVia1 currents of VDD sum to 23.89 mA,
which is 28.646 mW at 1.2 V. ``flow/em_check.py`` maps every resistor to its shape in the final DEF, takes the
width across the current or the via's cut count, and compares it with the limit. A resistor that maps to no shape
fails the check.

Before the figures were trusted, the typical solves were set against the sign-off's drops on the same layout, and
OpenROAD's power at the typical corner, on the sign-off's activity and parasitics, against the sign-off's.

.. list-table:: Typical corner, 120 MHz macro: ``make em`` against the sign-off
   :header-rows: 1

   * - Figure
     - ``make em``
     - Sign-off
   * - Worst drop, grid feed, VDD and VSS
     - 0.807 and 0.692 mV
     - 0.81 and 0.70 mV (r19)
   * - Worst drop, strap ends, VDD and VSS
     - 2.57 and 2.37 mV
     - 2.59 and 2.38 mV (r20)
   * - Power on the workload
     - 28.59 mW (own analysis, not used in the check)
     - 28.65 mW

Three things failed on the way and shaped the scripts:

* The layout tool's power analysis gave 23.4 mW on the same inputs, with the scan flops' internal power a third low, and
  its grid solver puts Metal1 nodes at the straps' vias only (52,072 resistors against 268,843), so it reports no
  rail current between straps. Power and grid run in OpenROAD (``tools/README.rst``).
* With the cells' Liberty loaded in the grid session, the worst VDD drop came out at 1.40 mV and the via currents
  summed to 71 mA for a net that draws 24 mA. The grid session reads no Liberty and takes the powers from the
  table.
* With the pin boxes clipped to the straps' ends, 40 of the 54 VSS boxes of the ends feed had an edge on the
  strap's end and the worst VSS drop rose from 2.37 to 4.10 mV, so a node on a box's edge is taken as unfed.
  The boxes now reach 5 nm past their vias and are not clipped, and the drop is 2.37 mV again.

Nets take their wire and pin capacitance from the slow and fast hand-off SPEF and their transitions per second
from the workload file, at the driver's pin. The average current next to the driver is C·V times the transitions
per second, and it is laid on the net's narrowest wire of each layer and on each of its vias. For RMS and peak,
each transition is a triangle as wide as the driver's fastest 20 to 80% transition. All 45,982 nets of the 120
MHz macro and 46,394 of the grade have their activity from the workload, and every routed one was checked,
45,981 and 46,393 nets with 1,181 and 1,204 clock nets among them.

Figures
-------

.. code-block:: text

   Element            Current mA       Size  Limit mA      %  Run                At (um)
   Metal1 cell pin        0.0438    0.26 um     0.360  12.17  fast ends VDD      (766.19, 817.11)
   Metal1 rail            0.0531    0.44 um     0.440  12.06  fast ends VDD      (1719.31, 294.84)
   TopVia1                0.0826     2 cuts     2.800   2.95  fast ends VDD      (1578.78, 14.73)
   ...
   fast, 1181 clock nets, highest average first
     clknet_0_clk_root12067   300.3   240.0   95.12  1126.5   20.01 Via1 1 cut    23.78  281.6
   EM PASS: every grid element and every net within its average limit

.. list-table:: Worst element as % of its average limit (corner, feed and net of the solve in brackets)
   :header-rows: 1

   * - Element
     - 120 MHz macro
     - 140 MHz grade
   * - Cell power, typical, slow, fast
     - 28.65, 24.06, 35.40 mW
     - 33.13, 27.86, 40.92 mW
   * - Grid rail or strap
     - 12.06% (fast, ends, VDD)
     - 12.94% (fast, ends, VSS)
   * - The same at the sign-off's power and feed
     - 10.62% (VDD)
     - 9.82% (VSS, a cell's own pin)
   * - Cells' own supply pins
     - 12.17% (fast, ends, VDD)
     - 12.48% (fast, ends, VSS)
   * - Grid via
     - 2.95%, TopVia1 (fast, ends, VDD)
     - 3.48%, TopVia1 (fast, ends, VDD)
   * - Feed point
     - 2.14%, 0.71 mA
     - 2.52%, 0.83 mA
   * - Clock net, average
     - 23.78%, ``clknet_0_clk_root12067`` (fast)
     - 22.58%, ``clknet_7_9_0_clk_root11835`` (fast)
   * - Signal net, average
     - 1.67%, ``net1944`` (slow)
     - 1.78%, ``net4728`` (slow)
   * - Clock nets over the average limit in RMS, slow and fast
     - 9 and 67, highest 282%
     - 17 and 113, highest 274%
   * - Signal net, RMS against the average limit
     - 32% at most
     - 35% at most

The slow corner draws less current than the typical one (22.27 against 23.87 mA a net at 120 MHz), so the
slow-corner figures are below those at the sign-off's power. The fast corner, at 1.32 V, draws the most.

Seen to fail
------------

``make em EM_SCALE=0.1`` scales every limit by 0.1 and ran the same sessions on the 120 MHz build. It stopped with
exit 2 and 33 failures, the grid's and the clock nets':

.. code-block:: text

   EM FAIL: grid Metal1 cell pin at 121.7% of its limit (fast ends VDD)
   EM FAIL: grid Metal1 rail at 120.6% of its limit (fast ends VDD)
   EM FAIL: slow clock net clknet_0_clk_root12067 at 218.6% of its limit
   make: *** [Makefile:484: em] Error 1

With ``SIGNOFF_OUT`` set to a missing folder it stopped before any session with "build/signoff/nothing holds no
sign-off report: run the sign-off of this layout first", and with the 140 MHz grade's folder for the 120 MHz
macro with "the sign-off run in build/signoff/ambleside_fec_140 is of ambleside_fec_140, not ambleside_fec".

Open and not checked
--------------------

* RMS and peak. The kit gives no limit for either. Against the average limit as a stand-in, the clock trunks'
  single-cut Via1 next to their buffers carries up to 148% at the slow corner and 282% at the fast one. The check
  reports this and does not fail on it. A foundry RMS limit of at least 1.13 mA for one Via1 cut would cover both
  grades; if it is lower, the clock buffers' output vias need a second cut.
* The net currents are bounds. Each net's whole charge is laid on every one of its segments, coupling
  capacitance is counted once (no opposite switching), and the gated clocks take their workload rate.
* The solver draws a cell's whole current at one node of its supply pin, so the cells' own Metal1 figures
  overstate the current there. Contacts inside the cells are not checked. TopVia2 and TopMetal2 are the chip's,
  and only the current of each feed point is given for them.
* The check depends on the sign-off's output folder of the same layout, for the activity and the typical powers.
