Release 1.0
===========

Release 1.0 of Ambleside-FEC is commit ``c810c77``, the photon-counting demapper and layered LDPC decoder macro
hardened flat on IHP SG13G2 at 120 MHz. ``make signoff`` from a clean checkout of that commit rebuilt every stage
from nothing, and the sign-off command gave SIGNOFF PASS with every project check passing (run r21). The sign-off
command's release bars, with nothing open, passed on the same build (run r22). The design and layout were first
signed off at commit ``8766fe4`` (run r19). The release commit adds that run's record, the documents and the
ends-only feed points as a rebuilt view, and its final DEF is the same file as r19's.

Outline
-------

The outline was frozen with the RTL at commit ``e3c74d7`` and has not moved since.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 2,006.4
     - 1,345.68
   * - Core
     - 1,986.24
     - 1,323.0

The die is 2,699,972 um², within the locked goal of 2,700,000 um². Signal pins are on Metal2 to Metal4 at the
west, east and south edges, and the supply pins are the TopMetal1 straps.


Hand-off
--------

Everything is built from the repository with the installed tools. ``make gds`` runs synthesis to GDS under
``build/``, and ``make views`` writes the views from the final database. ``make signoff`` does both from nothing
and then runs the sign-off command and the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - File
     - Content
   * - ``build/final/ambleside_fec.gds``
     - Layout with the kit's cells and SRAMs merged in, and the block's metal fill
   * - ``build/views/ambleside_fec.lef``
     - Abstract, with obstructions cut back from the pins
   * - ``build/views/ambleside_fec_slow.lib``, ``_fast.lib``
     - Timing models, functional mode
   * - ``build/views/ambleside_fec_shift_slow.lib``, ``_shift_fast.lib``
     - Timing models, scan shift
   * - ``build/views/ambleside_fec_slow.spef``, ``_fast.spef``
     - Extracted parasitics of each corner
   * - ``build/views/ambleside_fec.v``
     - Final netlist with the scan chains
   * - ``build/views/ambleside_fec.sdc``, ``_shift.sdc``
     - Constraints of each mode, written out flat
   * - ``signoff/ambleside_fec.power.toml``, ``.power_ends.toml``
     - Supply feed points for a TopMetal2 grid and for the strap ends only
   * - ``doc/``
     - Specification, interface, integration notes, implementation notes and design review
   * - ``model/``
     - Bit-exact reference model

The integration notes give the pins, the supply feed the block needs, the clock, the reset, the port budgets, the
memory test controller's rules, scan and metal density.


Results
-------

.. list-table:: Targets and results (runs r19 and r21, with the same figures)
   :header-rows: 1
   :widths: 44 56

   * - Target
     - Result
   * - 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty
     - Setup slack +1.399 ns in functional mode and +0.418 ns in scan shift at 25 MHz
   * - Hold at the fast corner, 50 ps uncertainty
     - +0.091 ns
   * - Port budgets (slot input 3.3 ns, phase output 4.2 ns, decoded output 3.7 ns)
     - Met at every corner, port skew 0.043 ns
   * - One codeword per 12,288 cycles, first output word 12,160 cycles after the last slot
     - 12,288 and 12,160 cycles in every bench run, at the caps and with early stop, 5.0 Mb/s
   * - About 32,000 cells, at most 64,000
     - 38,154 after synthesis, 45,370 placed
   * - Outline frozen at RTL freeze
     - Die 2,006.4 by 1,345.68 um, core at 46.0% after synthesis and 51.9% placed
   * - Static IR drop at most 3% per rail
     - 0.067% and 0.058% with a 75.6 um TopMetal2 grid, 0.216% and 0.198% with the straps fed at their ends (r20)
   * - DRC, LVS, routing and antennas
     - Clean, with the kit's main and extra rules
   * - Coverage 90%, mutants 26 of 30 and 14 of 20
     - 98.8% of lines and 97.8% of branches, 27 of 30 and 15 of 20


Closed since the earlier sign-off
---------------------------------

Since the first sign-off (run r13) the review items R16 to R23 were dealt with, and the design review table
gives each with its run.

* The frozen die is a locked goal, and the sign-off holds it.
* Every clock gate takes its test enable from ``scan_en``, so scan capture observes the gating enables (an RTL
  change after the freeze, R18).
* The lane groups are measured against their posterior macros, and the floorplan check holds each in its own half
  of the band. Regions along the pin edges were tried and left out, because they overflowed global routing (r17).
* The tree's first branching cell sits at the die's centre, and Metal2's global-route reserve is 0.25 (r18).
* A metal fill stage brings every metal within the kit's density bounds (r15).
* The drop is measured with the straps fed at their ends only, which bounds the block's share for any chip that
  feeds both ends of every strap (r16).
* The shift network's wire share counts the wires' load on every driving cell (25.4% on its worst path, 66.2% on
  the longest bus).
* Timing models and a flat SDC of the scan shift mode join the functional views, and the abstract's obstructions
  keep their layer's spacing from every pin.
* The timing loop's settling bound is derived from the model (12 units), the assertion ``last_word_written`` has
  its reset guard, and the bench reads back the decoder's memories after a decode.


Open and not checked
--------------------

* The kit's density deck stays out of the default sign-off. Two whole-die minimums fail at the block: Activ at
  32.5% against 35%, and TopMetal2, which is the chip's layer. The chip's fill must make them up (runs r15 and r20).
* The sign-off's extraction leaves the metal fill out, so its slack is optimistic by the fill's share of the wire
  capacitance, about 6%. The flow's extraction and the hand-off SPEF count the fill.
* The SRAM macros are the kit's black boxes in DRC and LVS.
* Crosstalk, glitch power, dynamic drop and electromigration are not analysed.
* Scan capture is not timed as a mode of its own.
* The chip's memory test controller must keep ``bist_men`` low at the first three edges that sample ``bist_en``
  high, where the plan had one cycle.
* The frame schedule leaves 1,089 cycles of margin, room for one added layer-loop stage, not two.
* Mutant survivors remain at every draw (3 and 5 of the bars' draws in r19), each judged from the RTL to change
  nothing at the ports and none proved. The list is in the runs.
* The 16-lane variant is not built.
* The IR figures hold for the two feeds named in the integration notes. A chip that feeds only one end of a strap
  must measure again with its own points.
