Top clock tree
==============

The top's ``clk`` reaches 9,100 flops behind 143 clock gates and the clock pins of eight tiles.
Each tile's own tree takes about 380 ps at the slow corner (its Liberty view's clock tree path), so its pin has to see the edge that much ahead of the top's flops.
We built the tree on the placed top of commit ``4c46398`` and judged each variant by the clock arrivals at the slow corner before timing repair, with tile views written from the tile's tree stage.

What we learned, in order:

1. Per-tap trees below a hand-placed trunk (``-clk_nets`` with the taps and every gated net) leave every gated branch unbalanced, and a tile pin on a flop tap arrives with the flops, about 300 ps too late.
2. The stock builder on the whole net balances the flops to within 70 ps and reads the tiles' insertion delay from their views, but it clocks each gate early, so enable paths fail by up to 240 ps.
3. The gates themselves were part of the cause. The feeder's input gate drove 216 flops over 434 um and each staging gate up to 300 flops, which put the gate 200 to 300 ps ahead of its flops.
4. The builder pads the ungated flops to the tiles' latency but leaves gated branches early by up to 200 ps.

The flow now places the tiles' trunk by hand (root at the south-centre port, two branches, a tap under each column's south tile), hangs the flops on one stage after the root, clones every gate into groups of at most 32 flops within one column, and lets the stock builder work below that stage with the trunk skipped.
After the tree, ``flow/top/balance_gates.tcl`` puts BUFx2 delay stages in front of each gate until its flops reach the mean of the ungated ones.

===============================================  ==========  =========  =========  =========
variant                                          flops mean  p10 - p90  gates      tile pins
===============================================  ==========  =========  =========  =========
trunk, per-tap trees                             502         465 - 555  389        431 (1)
stock builder from the port                      630         599 - 668  548        604 (1)
trunk, gates cloned by column, per-tap trees     501         437 - 546  396        406
as above, tiles on their own taps                468         390 - 528  369        236
as above, eight delay stages at the root         632         554 - 694  532        214
stock builder below one stage, clones by column  643         614 - 673  543        271
as above, clones of at most 32 flops             614         582 - 652  537        229
as above, gated branches balanced                643         635 - 657  565        229
===============================================  ==========  =========  =========  =========

All figures are in ps at the slow corner, before repair. (1) with the zero-insertion view of the placed tile.

The last variant is the flow's.
With the repair after the tree, the top's flops sit at 568 to 613 ps (p10 to p90) and the tile pins at 211 to 221 ps, and a tile's flops then follow at about 590 ps.
Hold repair took 4,841 buffers, most of them on scan shift paths.

What is still wrong
-------------------

Setup after the tree repair is -112 ps (88 endpoints), all at the enable pins of the feeder's staging gates.
The worst enable path runs 807 ps from the launching clock: a staging bank's step and free flags, the ready select by the round-robin candidate, ``accept``, and the load strobe fanned out to eight staging banks across 430 um of the south strip.
A gate is clocked about 80 ps ahead of its own flops, so no tree can give that path a full cycle.
The fix is in the RTL: the staging loads are to be taken from registered strobes and registered data one cycle later.
Until then setup repair after the tree is bounded (400 iterations), because it otherwise circles on these paths for an hour.

Not checked here: the fast corner's arrivals (the flow repairs both corners, and sign-off times both), and the tree on the routed database.
