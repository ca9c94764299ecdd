e04 and e05: release 1.5 signed off on both grades, and its release bars
=======================================================================

Run e04 made and signed off the release 1.5 change on release 1.4's layouts, in the two clones of run r40, whose
build folders hold the signed-off bases (final DEFs 9bdd5ab8 and 36ba4430), after those clones were brought to
commit ``b809bfc``. In each clone, for its grade: ``make eco-grade eco-views``, then ``make eco-signoff-run
SIGNOFF_FLAGS=--record`` (the sign-off command on ``signoff/ambleside_fec_eco.toml`` or
``ambleside_fec_140_eco.toml`` at 7 threads), then ``make eco-signoff-scripts``, the two grades side by side. The
ECO stage checked each base's DEF against ``signoff/base_def.sha256`` first:

.. code-block:: text

   eco-base-check: build/final/ambleside_fec.def is the released 9bdd5ab8b61ad33fbc83be953238af845d48187d45dbf7d80ca1bff117674a5f
   net_check: pass, only the change's nets were routed again
   mask_check: 5 masks changed: Metal1, Metal2, Via1, Via2, Metal3
   mask_check: pass, only metal and via masks changed
   SIGNOFF PASS ambleside_fec_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS ambleside_fec_140_eco: 31 passed; not applicable: levels, faults, record

The grade changed seven masks, Metal1 to Metal4 and Via1 to Via3. The sign-off command ran every check on the ECO
layouts, the patched bench with its new cases on the patched RTL and netlists, coverage and mutants on the patched
RTL, equivalence of the ECO's netlist with the patched RTL resynthesized, and the frozen check against the base
(no cell added, removed, resized or moved, base layers, pins, pin order and outline kept). It left the record
check out, as for any configuration with a [frozen] table, and wrote the ECO's figures into ``runs/signoff.csv``.
Each run took about 45 minutes, DRC the longest of its checks.

The project's checks on the ECO layouts ended as on the base of run r40: footprint and clock report passed,
``make ties`` ended open on the tied SRAM inputs (1,025 and 1,026 beyond the reach, as in the base), ``make
crosstalk`` on the same victims as the base's and no other, and ``make em`` on the same clock nets (20 and 29 over
the RMS stand-in at the fast corner, up to 158% and 227%). The spare check passed with the six used cells listed
and the registers near a module drawn on counted as exceptions (51 and 22), and the mask check was seen to fail
on a copy with one cell moved and on boxes added on PLDD and isoNWell.

.. code-block:: text

   spares: 6 cells used by changes, 2 modules drawn on: spare_16_and2_0, spare_16_or2_0, spare_8_buf_0, spare_8_flop_0, spare_8_mux2_0, spare_8_or2_0
   eco-masks-fault: the mask check failed the GDS with a moved cell, as it must
   signoff: ambleside_fec_eco open, listed in tb/pending: ties crosstalk em
   signoff: every other project check passed for ambleside_fec_eco

Every slack of the sign-off equals the base's of run r40 to the picosecond, at all three corners in both modes.
The worst new path, timed in the flow's extraction at the slow corner, runs from ``u_timing.proportional[0]`` to
the flag's flop ``spare_8_flop_0`` with +1.950 ns at 120 MHz, and from ``u_timing.integrator[4]`` with +1.077 ns in
the grade.

On each grade, ``make eco-bench-netlist`` ran every case alone on release 1.4's final netlist, where exactly the
new cases and the changed ``extremes`` fail on ``phase_limit``, and ``make eco-bench-layout`` ran the patched bench
on the ECO's final netlist, where its 12 runs passed, ``full_rate_packets,limit_back_to_back`` among them.

Run e05 is the sign-off command with ``--release`` on both ECO builds of e04, with output folders of their own,
at 6 threads each beside the project's checks.

.. code-block:: text

   SIGNOFF PASS ambleside_fec_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ambleside_fec_140_eco: 32 passed; not applicable: levels, faults

Each took about 21 minutes.

``make eco-views`` made the hand-off views of both ECO layouts, and ``flow/check_views.py --footprint`` passed on
both against release 1.0's abstract rebuilt for run r40: same size, the same 224 pins, no obstruction that differs.

CI (``.ci/run`` on a clean clone of ``b809bfc`` with an empty ``HOME``, beside the two ECO sign-offs) passed its
22 steps in 10 min 49 s. Its ``base def`` steps rebuilt both grades' bases from the sources at 8 threads and found
release 1.4's final DEF hashes.

Not run: the density deck, and DRC with the kit's extra rules beyond the sign-off's own.
