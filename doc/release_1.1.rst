Release 1.1
===========

Release 1.1 of Ambleside-FEC is commit ``f762f34``. It adds a 140 MHz speed grade to the 120 MHz macro of release
1.0, for links at 17.5 Mslot/s. The grade is the same design, built from the same RTL, constraints and scripts
with a functional period of 7.142 ns, in the 120 MHz macro's outline and with its pins, so the chip can take
either grade in the same place. ``make signoff`` from a clean checkout of the release commit rebuilt both grades
from nothing and gave SIGNOFF PASS for each, with every project check passing on each (run r26), and the sign-off
command's release bars passed on both builds (run r27). The design is that of commit ``b202940``, where both
grades were first signed off and the grade's figures recorded (run r25). The 120 MHz macro's final DEF is the same
file as in release 1.0.


The 140 MHz grade
-----------------

Every cycle count is the same in both grades: one slot every eight cycles, one codeword every 12,288 cycles and
the first output word exactly 12,160 cycles after the codeword's last slot. At 140 MHz that is 5.83 Mb/s of
decoded data. Scan shift stays at 25 MHz, and the port budgets keep their values in nanoseconds.

.. list-table:: What the two grades share and where they differ
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 120 MHz macro
     - 140 MHz grade
   * - RTL, bench, model
     - as released in 1.0
     - the same files
   * - Functional period
     - 8.333 ns
     - 7.142 ns (``CLOCK_PERIOD``)
   * - Synthesis and layout
     - ``make``, under ``build/``
     - ``make GRADE=140``, under ``build/grade_140/``
   * - Sign-off configuration
     - ``signoff/ambleside_fec.toml``
     - ``signoff/ambleside_fec_140.toml``, which also holds pins, pin order and outline to the 120 MHz final DEF
   * - Outline, macro stacks, power grid, pins
     - frozen at RTL freeze
     - the same, pins copied from the 120 MHz floorplan
   * - Abstract (LEF)
     - 
     - the same size, pins, layers and obstructions; only the pins' antenna figures differ
   * - Netlist, parasitics, timing models
     - its own
     - its own
   * - Supply feed points
     - ``signoff/ambleside_fec.power.toml``, ``.power_ends.toml``
     - the same files


Building each grade
-------------------

``make gds views`` builds the 120 MHz macro and its views, and ``make GRADE=140 gds views`` the grade. The grade's
floorplan reads the pins of the 120 MHz floorplan, which make builds first if it is missing, and the grade's
``make views`` compares its abstract with the 120 MHz one, so the 120 MHz views must be built first. ``make
signoff`` does both from nothing, runs the sign-off command on both configurations side by side, and then the
project's checks on each.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - File (``build/`` for 120 MHz, ``build/grade_140/`` for 140 MHz)
     - Content
   * - ``final/ambleside_fec.gds``
     - Layout with the kit's cells and SRAMs merged in, and the block's metal fill
   * - ``views/ambleside_fec.lef``
     - Abstract, with obstructions cut back from the pins
   * - ``views/ambleside_fec_slow.lib``, ``_fast.lib``
     - Timing models, functional mode
   * - ``views/ambleside_fec_shift_slow.lib``, ``_shift_fast.lib``
     - Timing models, scan shift
   * - ``views/ambleside_fec_slow.spef``, ``_fast.spef``
     - Extracted parasitics of each corner
   * - ``views/ambleside_fec.v``
     - Final netlist with the scan chains
   * - ``views/ambleside_fec.sdc``, ``_shift.sdc``
     - Constraints of each mode, written out flat


Results
-------

.. list-table:: Targets and results (runs r19 and r25, repeated in r26)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - 120 MHz macro
     - 140 MHz grade
   * - Setup at the slow corner, 5% OCV, 250 ps uncertainty
     - +1.399 ns functional, +0.418 ns scan shift
     - +0.355 ns functional, +0.228 ns scan shift
   * - The same with the metal fill counted (``make path_report``)
     - +1.194 ns
     - +0.226 ns
   * - Hold at the fast corner, 50 ps uncertainty
     - +0.091 ns
     - +0.080 ns
   * - Port budgets
     - met, port skew 0.043 ns
     - met, port skew 0.089 ns
   * - Codeword interval and fixed latency
     - 12,288 and 12,160 cycles in every bench run, 5.0 Mb/s
     - the same cycles, 5.83 Mb/s
   * - Cells, about 32,000 and at most 64,000
     - 38,154 after synthesis, 45,370 placed
     - 36,628 after synthesis, 45,781 placed
   * - Static IR drop at most 3% per rail
     - 0.067% and 0.058% (grid), 0.216% and 0.198% (strap ends, r20)
     - 0.059% and 0.059% (grid), 0.249% and 0.241% (strap ends, r25)
   * - Power on the sustained workload
     - 28.6 mW
     - 33.1 mW
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - Coverage and mutants
     - 98.8% and 97.8%, 27 of 30 and 15 of 20
     - the same RTL and bench


Changed since release 1.0
-------------------------

* The functional period is a setting of ``constraints/flow.sdc`` and ``constraints/func.sdc``, and the sign-off
  settings shared by both grades are in ``signoff/ambleside_fec.implementation.toml``. The 120 MHz macro builds
  to the same final DEF as release 1.0.
* ``make path_report`` fails on a negative slack, so the timing with the fill counted is a check of its own
  (design review R24).
* The two mutant survivors ``decision_word[11]`` and ``slots_valid`` are settled by simulation against the model
  and the unchanged RTL (run r23, ``make survivors``, design review R25 and R26). Neither changes any port, so the
  locked bench has no gap there.
* ``flow/check_views.py`` compares a grade's abstract with the other's, and the feed-point files no longer name
  their build folder.
* CI also places the 140 MHz grade, proves its placed netlist equal to the RTL, and runs its early sign-off, its
  floorplan and scan check and its scan shift simulation.


Open and not checked
--------------------

* The grade's margin with the fill counted is 0.226 ns, 3.2% of its period, against 1.194 ns at 120 MHz. The
  sign-off's extraction still leaves the fill out.
* The kit's density deck stays out of the default sign-off. Two whole-die minimums fail at the block: Activ at
  32.5% against 35%, and TopMetal2, which is the chip's layer (runs r15 and r20 on the 120 MHz layout, and r25
  on the grade's, where every metal meets its bounds as well).
* Lane group 2 sits at 328 of the 362 um that the floorplan check allows in the grade, and at 335 in the 120 MHz
  macro.
* The SRAM macros are the kit's black boxes in DRC and LVS.
* Crosstalk, glitch power, dynamic drop and electromigration are not analysed.
* Scan capture is not timed as a mode of its own.
* The chip's memory test controller must keep ``bist_men`` low at the first three edges that sample ``bist_en``
  high, where the plan had one cycle.
* The frame schedule leaves 1,089 cycles of margin, room for one added layer-loop stage, not two.
* Mutant survivors remain at every draw. Two of them are settled by simulation in r23, the others are judged from
  the RTL, and none is proved. None of the bench's own resets lands in a timing pass, which r23 covers with resets
  placed there in the differential runs only; the next change of the bench should add one.
* The 16-lane variant is not built.
* The IR figures hold for the two feeds named in the integration notes.
