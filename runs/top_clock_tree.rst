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

One tree for every flop (trial R)
---------------------------------

Through run PE the top's 303 flops without an enable of their own hung straight on the net below the root stage, beside the 409 clock gates.
The tree builder then split that net in two (``CTS-0011``, one tree "for macros" with the gates' clock pins and one "for registers" behind a chain of delay buffers), so those flops sat 24 buffers deep against 16 for the gates and shared only the root with the gated branches:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_trunk_delay_0_out" for macros has 409 sinks.
   [INFO CTS-0011]  Clock net "clk_trunk_delay_0_out_regs" for registers has 303 sinks.

That split is where run PE's last setup paths start (the holdings' ``due_stay`` flops launched at 630 ps at SS into the output gate's enable) and where the hold repairs stopped on the ``due`` flops.
``flow/top/pre_cts.tcl`` now gives each module's ungated flops a clock gate of their own whose enable is the inverse of its test enable, so that it is open in every cycle and in shift.
These free-running gates are cloned by column like the others, every sink of the net below the root stage is then a gate, and the builder makes one tree.
The cloning also caps a clone's span at 48 um (``CLOCK_GATE_SPAN``), so that no leaf net runs along the strip, and ``balance_gates.tcl`` balances to the mean of all flops when none is left ungated.
Level metrics count flops behind a free-running gate as ungated, so the gating share stays what it was (96.90%).

Trial R built the tree and global route on run P's placement with the same views:

=====================================  ============  ============
figure                                 run P         trial R
=====================================  ============  ============
free-running gates, clones             0, 273        25, 291
sinks of the net below the root        409 + 303     453 gates
gate balance target, stages            630.9, 280    608.9, 206
setup after the tree's repair (SS)     -32.0 ps      -21.1 ps
enable TNS after the tree's repair     -82.4 ps      -35.6 ps
hold buffers at the tree               1,384         1,733
setup after global route's repair      +0.18 ps      +0.18 ps
hold buffers at global route           495           575
global route, end: setup / hold        -11.9 / -3.1  -48.8 / +2.4
=====================================  ============  ============

Read back from each tree's database with placement parasitics and the flow's constraints, run P's tree stands at -77.8 ps (the feeder's epoch count) and trial R's at -48.6 ps (the feeder's input gate enable).
At the end of trial R's global route the worst path is the reset pipeline's last flop into a combiner count gate's enable, 650 ps of buffered wire across the strip; run I2's whole run missed on the same kind of path.
With the func constraints alone (``scan_en`` held at 0) that path reads +0.7 ps, because OpenSTA then passes no edge through a free-running gate and its flops go untimed; the flow leaves ``scan_en`` free and times them, and the project's own timing scripts now hold the scan enable at the flops' SE pins instead of the port.

The first tree of trial R failed the equivalence check on 144 registers, all downstream of holding 2's entry flags.
Restitching the chains by gate had moved a buffer that fed both the old chain's end and the functional loads of ``due_advance[0]``, which put that flop's fan-out on another flop's output.
``scan_tail_load`` now stops at a buffer that drives anything besides the chain, and the trial's netlist after the fix passes the equivalence check (``signoff run --only equiv`` on a database written right after ``pre_cts.tcl``).

Not checked: detailed routing and extraction of trial R; the fast corner's arrivals.

Clones by strip (run D)
-----------------------

Run C's only clock pin slew misses (62.5 ps at TT on 2 pins) were the reset stage's copies.
The reset block's free-running gate had been cloned by column only, so each column's clone served a copy in the north strip and one in the south strip from the middle channel, and the builder gave each copy a leaf of its own, 92 to 117 um long.
``pre_cts.tcl`` now groups a gate's flops by column and by strip (south of the tile rows, the middle channel, north of them).
On run C's placement this made 291 clones, one for each reset copy, and run D's tree has 290.

==================================  =========================  =========================
figure                              run C                      run D
==================================  =========================  =========================
clones, delay stages                288, 147 before 95 gates   290, 148 before 115 gates
gate balance target (SS)            640.4 ps                   621.3 ps
reset copy to its clock driver      92 to 117 um               1 to 2 um (one 23 um)
setup after the tree's repair (SS)  -36.9 ps                   -9.9 ps
hold buffers at the tree            4,383                      2,975
==================================  =========================  =========================

The distances are read from each tree database (``4_cts.odb``), from the copy's clock pin to the cell that drives its clock net.
The clock pin slew of the finished run D is in ``top_run_d.rst``.

Late branches after the tree (trial T)
--------------------------------------

Run D's setup misses launch on one branch in the north strip that comes out of the tree 77 to 88 ps after the mean of all flops (``runs/top_eco_clock.rst``): the tree builder padded it with its delay stages, and the long-wire repair inside the tree step (``Found 4 long wires``, ``Inserted 8 buffers in 4 nets`` in run D's ``4_1_cts.log``, ahead of the gate balance) then put two buffers on it.
``balance_gates.tcl`` only adds stages in front of early gates, so it leaves a late branch as it is.

Trial T tried the correction at the tree: the gate balance first took out each builder delay stage (``delaybuf_*``) whose flops all stay no earlier than the balance target without it, nearest the root first, with the arrivals estimated again after each (``runs/trials/top_late_stages_at_tree.diff``).
It ran ``make top-grt`` on run D's placement with the same views (seven cores):

=========================================  ============  ============
figure                                     run D         trial T
=========================================  ============  ============
late delay stages taken out at the tree    0             21
gate balance target, stages                621.3, 148    621.3, 148
setup after the tree's repair (SS)         -9.9 ps       -26.9 ps
hold buffers at the tree                   2,975         2,797
global route, end: setup / hold            +0.5 / -19.2  -17.2 / -31.4
=========================================  ============  ============

The worst path after the trial's tree is a feeder input gate clone's enable (``feeder/input_gate/gate_clone66/ENA``): a gate below a removed stage is clocked earlier too, so its enable loses what its flops gain, and the balance rule alone does not see that.
The trial is therefore not in the flow.
The finishing stage's clock ECO makes the same kind of change after routing, but only for stages on the launch side of a failing path, and only where the setup checks captured below each stage, gate enables included, keep 20 ps beyond its delay.
