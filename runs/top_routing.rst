Top global routing
==================

Global routing of the top (after the tree described in ``top_clock_tree.rst``, commit ``5c2f44a`` flow on the placement of ``4c46398``) does not converge.
With the stock adjustment of 0.25 on every layer it overflowed after 15 extra rounds of three minutes each.
With the upper layers held back by only 0.10, two rounds and the tree's non-default rules taken off, it ended with 16,135 overflowing edges:

=====  ==========  ========  =======  ========
layer  direction   capacity  usage    overflow
=====  ==========  ========  =======  ========
M2     horizontal  624,010   42.9%    1,696
M3     vertical    803,352   24.3%    2
M4     horizontal  707,395   51.8%    1,243
M5     vertical    682,519   9.9%     5
M6     horizontal  1,436,946 20.1%    13,177
M7     vertical    2,322,299 7.0%     12
=====  ==========  ========  =======  ========

The overflow is not spread out.
Of 7,745 congested cells in the router's report, 5,590 lie between x = 140 and 350 um and y = 120 and 180 um, that is over tiles 5 and 6 and in the north strip above them, and half of them sit in the 70 um around the array's centre line.

The cause is the data flow, not the router.
Each tile sends 175 wires north (``rs_*`` 69, ``lc_*`` 106) and takes 48 (``mx_*``), and all 1,784 of them end at the sequencer, the combiner and the register port, which placement packed into the middle of the north strip.
Over the north row only M6 runs east-west (the tiles own M1 to M5 apart from their bands), so the horizontal cut over tiles 5 and 6 carries about 900 wires a side into a region whose M6 and strip capacity is about 1,500 tracks after the derate.
The flow's stage that repairs the incremental routes stops on the overflow (GRT-0116), so no routed top exists from this pass.

For the next pass, in order of effect:

1. Narrow ``lc_*``. The counts leave a tile once per epoch, one row of 102 bits at a time, and could go over 17 bits in six cycles, which takes 85 wires a tile (680 in all) off the cut.
2. Spread the sequencer's holding entries and the combiner's count rows along the north strip, each above its own column, so that each column's buses end over it.
3. Give the buses from the south row the reserved M5 bands over the north tiles, as the floorplan plans, and check that the router uses them.

Not run: detailed routing, fill, the final report and GDS of the top, and so every sign-off check that needs them.
