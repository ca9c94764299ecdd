r01: first synthesis at full size
=================================

The first synthesis of the whole RTL, at 32 lanes with the eight SRAMs, at the slow corner with the flow
constraints, gave 36,389 cells and 5,884 registers. The specification plans about 32,000 cells, and the lane
count may be set from 16 to 32 to come nearest to it. The 32 lanes take about 19,600 cells (611 cells a lane in
the lane's own synthesis). At 16 lanes each lane would keep two sets of minimum state, so the decoder part would
be roughly 11,000 cells and the block about 26,000. 32 lanes (36,389, 4,400 over) lie nearer to 32,000 than 16
lanes (about 6,000 under), so LANES stays 32 and the 16-lane variant is not built. No cell was added to reach a
size.

Later RTL changes moved the count a little (35,365 cells at r02, 35,506 once the estimator and timing tracker
gained a pipeline stage). The RTL at this run was not yet committed; the first commit that holds the whole RTL
is ``bf449dd``.
