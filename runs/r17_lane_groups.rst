r17: lane groups and their posterior macros
===========================================

The specification placed lanes 8k to 8k+7 beside ``u_postk``, but no script constrained it and no check
measured it. Each lane writes its posterior bits straight into its own macro, so a group placed elsewhere
lengthens its write bus. ``make lanes`` (``flow/lane_report.tcl``) now reports, for each group, its register
centre's distance to the macro's pin edge (the span of its signal pins), each write register's Manhattan distance
to its ``A_DIN`` pin, the routed length of the nets on those paths and their worst setup slack. The floorplan check
holds each group within its own half of the band (item ``lane_groups``).

On the layout of r13, rebuilt at commit ``a18a94d``, three groups sit next to their macros. Lanes 16 to 23 do not.
Their registers spread from 808 to 1,588 um in x across the corridor, centred 477 um from the pin edge of
``u_post2`` and nearer ``u_post3``'s. The placer pulls them toward the shift network at the centre and toward the
corridor, where their edge bits arrive from all three edge macros (design review R9).

.. code-block:: text

   group  macro    centre_um   bits mean_reg_um  max_reg_um    routed_um  slack_ns
   0      u_post0        164     64         372        1257        26673     5.861
   1      u_post1        131     64         201         527        18183     6.141
   2      u_post2        477     64         771        1245        52193     5.819
   3      u_post3        243     64         178         779        14023     6.685

Guiding placement
-----------------

The synthesized netlist keeps module names on registers only, so a group can be bound by its 768 registers and
not by its logic. The placer also closes a region that holds cells to every other cell, whatever the region's
type, which rules out loose regions such as a quarter of the band. We placed each group's registers
in a region by the macro's pin edge with a scratch copy of ``flow/place.tcl``, on the r13 floorplan, and took each
variant through the flow's own stages to global route on 8 threads:

.. list-table::
   :header-rows: 1

   * - Variant
     - Placement HPWL (um)
     - Global route wire (um)
     - Overflow
     - Write registers to pins, mean (um), groups 0 to 3
     - Write slack at placement (ns)
   * - placer's own choice (r13 layout)
     - 2,774,957
     - 4,516,005
     - 0
     - 372, 201, 771, 178
     - +6.76
   * - every group in 784 x 240 um along its pin edge
     - 3,477,184
     - 6,524,999
     - 18,784 edges
     - 189, 117, 155, 82
     - +6.57
   * - every group in 400 x 205 um at the corridor end of its pin edge
     - 3,492,504
     - 6,955,815
     - 8,320 edges
     - 174, 195, 199, 189
     - +7.19
   * - the same, 60 um off the pin edge
     - 3,302,583
     - 5,195,505
     - 34 edges
     - 280, 280, 251, 234
     - +7.36
   * - lanes 16 to 23 alone, 400 x 205 um, 60 um off the pin edge
     - 2,853,789
     - 4,625,740
     - 32 edges
     - 309, 311, 218, 237
     - +7.00

Every guided variant shortens the write buses, and every one overflows at global route. A region on the pin edge
also pushes the posterior read registers away from the macro pins, where they must sit. Moved off the pin edge,
the regions still cost 19% of the placed wire length for all groups and 2.8% for lanes 16 to 23 alone. The write
bus of lanes 16 to 23 is about 35 mm longer than the others' (52 mm routed), 0.8% of the routed wire, and every
write path has over 5.8 ns of slack, because the write registers have most of a cycle to reach the macro.

The placer's own choice measures better on wire length and routability, and the write paths have no timing
need for the regions. The specification now says so with these figures, and the claim that every group sits
beside its own posterior bits is dropped. The check keeps each group in its own half of the band, which holds
the write buses off the shift network on the band's middle line.

With the clock gates' test enable on ``scan_en`` (commit ``3931a5b``) the flow places the lanes a little
differently (``make lanes``, on 8 threads):

.. code-block:: text

   group  macro    centre_um   bits mean_reg_um  max_reg_um    routed_um  slack_ns
   0      u_post0         84     64         211         663        16677     6.690
   1      u_post1        149     64          98         302         8464     7.035
   2      u_post2        473     64         732        1219        49533     5.998
   3      u_post3        188     64         100         368         9749     7.060

   lane_groups  pass u_post0 84 of 362 um, u_post1 149 of 398 um, u_post2 335 of 362 um, u_post3 188 of 398 um

Lanes 16 to 23 use 335 of the 362 um up to the band's middle, so a later placement can cross it. If it does, the
check fails and the group needs a guide that does not cost the routing above.
