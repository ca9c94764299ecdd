r03 to r06: global routing around the macro stacks
==================================================

The first global route (r03) left 1,200 gcell edges over capacity. The congestion map showed the mouths of the
36 um read channels between the outer and inner macro of each stack at about 1.7 times their horizontal
capacity, and the strips along the die's side edges short as well. Repair on the detoured wires then read
-5.72 ns setup (nets up to 0.49 pF) and -0.29 ns hold at the fast corner, so the run was stopped.

* r04: channels widened to 60 and then 80 um. Overflow fell to 794 and then 118 edges. What was left was
  north-south traffic along the side edges beside the inner macros.
* r05: a gap of 40.32 um between each stack and the die's side edge, kept free of cells. Overflow fell to 27
  edges. The tree's first branch had drifted 258 um from the centre, so the root buffer is now placed by hand.
* r06: lower routing reserves (0.45, 0.25, 0.1 and 0.1 on Metal2 to Metal5) and soft blockages at the channel
  mouths. Overflow went from 27 to 6, 1 and 0 edges; at zero overflow the global-route timing read +0.357 ns
  setup and +0.100 ns hold at the fast corner.

The outline is unchanged. The band and the corridor are narrower than the planning figures of the specification,
which now gives the channel and gap widths.
