Clock ECO: delay stages out ahead of late launches
==================================================

Run D's whole sign-off run (``runs/top_signoff_d.txt``) left setup at -42.8 ps at SS on 5 endpoints, all launched in the north strip beyond x 440 um.
This record traces the cause on run D's final database and describes the finishing stage's clock ECO (``flow/top/eco_clock.tcl``), which run E is the first to use.

The cause: a late branch of the tree
------------------------------------

Sign-off's worst path (``timing/func/SS/setup.rpt`` of the partial run, ``runs/top_signoff_d_partial.txt``) launches at ``combiner/sum/column[342]`` with its clock at 668.5 ps and captures at ``combiner/sum/partial[150]`` with its clock at 483.4 ps after the period, so 185 ps of the cycle go to skew before the clock reconvergence credit of 22.6 ps.
The second path (holding 2's ``entry_valid[0]`` into the output gate's enable) launches at 662.8 ps into a gate clocked at 409.1 ps.

The clock arrivals of every flop of the top, read at SS from run D's final database with the partial run's ``SS.spef`` and the functional constraints (453 clock gates with flops behind them, 10,070 flops), grouped by gate:

====================  =======
mean arrival (ps)     flops
====================  =======
200 to 220            49 (the register port's answer and field gates, a port budget of their own)
540 to 560            636
560 to 580            4,783
580 to 600            2,363
600 to 620            1,318
620 to 640            792
640 to 660            63
660 to 680            57
====================  =======

The 63 flops below ``delaybuf_11_clk`` (five gates at x 431 to 456 um in the north strip and, three delay stages further on, the reset block's free-running gate) arrive at 659 to 669 ps: ``combiner/sum/column_gate/gate_clone43`` (668 ps), holding 6's hold, capture and free-running gates (669, 666 and 659 ps), holding 2's free-running gate (663 ps) and the reset block's (660 ps).
Every failing path of run D launches there.
Their clock path (the partial run's setup report, launch side):

.. code-block:: text

   clkbuf_3_7_0_clk_trunk_delay_0_out   0.3637
   wire31777        (BUFx16f, SLVT)     0.4107
   wire31776        (BUFx16f, SLVT)     0.4454
   delaybuf_15_clk                      0.4792
   delaybuf_13_clk                      0.5028
   delaybuf_14_clk                      0.5280
   clkbuf_leaf_31_clk_trunk_delay_0_out 0.5589
   delaybuf_11_clk                      0.5855
   gate_clone43/GCLK                    0.6180

``wire31777`` and ``wire31776`` are long-wire buffers that the tree stage added on this branch (both are in run D's ``4_cts.odb``); together they take 82 ps.
The ``delaybuf_*`` cells are the tree builder's own delay stages, which pad a branch to the others; with the two wire buffers in front, this branch's padding is too much by up to 88 ps.
The gate balancing after the tree (``balance_gates.tcl``) only adds stages in front of early gates, so nothing in the flow takes a late branch back.

The ECO
-------

The finishing stage now starts with a clock ECO on the routed database, before the threshold voltage ECO:

1. ``eco_clock.tcl`` extracts the routed database and lists the setup paths below 5 ps at the slow corner (the flow's constraints).
   For each, it walks the launch register's clock path from the register up and takes out builder delay stages (``delaybuf_*``) that the capture's clock path does not share, until the path is predicted to meet 5 ps.
   A stage goes only if every flop below it still sees its clock no earlier than the mean arrival of all the top's flops, every setup check captured below it from outside keeps 20 ps beyond the stage's delay, no tile's clock pin lies below it, and 200 flops at most do.
2. The cell ECO's repair step, under a stem of its own (``6_1_eco_clock``), moves each chosen stage's loads onto the net that drives it, removes the stage and its net, and routes the changed nets again; every other wire stays.
3. The threshold voltage ECO and the cell ECO then work from a fresh extraction of that database.
   Hold is not judged in step 1: the launches below a removed stage come earlier at the fast corner too, and their short paths get delay buffers in the cell ECO, whose endpoint count went from 100 to 250 and chain from 3 to 4 buffers for that reason.

On run D's routed database (``6_1_fill_unrepaired.odb``: setup -76.5 ps, hold -10.4 ps before any ECO), the choice was:

================  ==========  ===========  ===============================  ===========================
stage             delay (SS)  flops below  earliest flop below, before      path that chose it
================  ==========  ===========  ===============================  ===========================
delaybuf_90_clk   24.6 ps     21           609.4 ps                         holding 4's due_stay[0] into the output gate (-76.5, predicted -51.9 ps)
delaybuf_11_clk   26.0 ps     63           658.6 ps                         column[342] into partial[150] (-73.1)
delaybuf_14_clk   23.7 ps     118          620.5 ps                         the same path (predicted -23.5 ps)
delaybuf_36_clk   16.3 ps     1            612.2 ps                         reset stage north2 into combiner count gate 4's enable (predicted +9.3 ps)
================  ==========  ===========  ===============================  ===========================

The mean arrival was 581.2 ps over 10,070 flops. ``delaybuf_13_clk`` (22.0 ps) was kept, since its earliest flop would then come at 574.9 ps, before the mean.
The other paths below 5 ps (the column[359] and column[374] paths into partial sums, the combiner's magnitude registers, the feeder's open_valid) have no such stage on their launch side that the rules allow; the threshold voltage ECO and the cell ECO's repeaters are theirs, as in run D.

A dry run of the removal on the same database (``ECO_CELLS_DRY = 1``) moved 14 loads onto the four driving nets and named 37 nets to route again (4 changed, 33 whose wires split on a pin).

Results
-------

Run E (``runs/top_run_e.rst``) is the finishing stage made again from run D's routed database at ``69ab82b``, the clock ECO first.
Its choice was the one above, the repair routed the 37 nets with 0 router violations left after five rounds, and the stage's own extractions read:

======================================================  ========  ========
figure (SS, the flow's constraints)                     run D     run E
======================================================  ========  ========
as routed, before any ECO                               -76.5     -76.5
after the clock ECO                                     n/a       -60.1
after the threshold voltage ECO                         -57.2     -38.9
after the cell ECO                                      -42.8     -26.9
setup TNS at the end (ps)                               -147.0    -53.4
hold at FF at the end (ps)                              +2.4      +2.4
======================================================  ========  ========

The combiner's final sum came out at +1.7 ps after the threshold voltage ECO, where run D's cell ECO had left it at -42.8 ps.
The clock ECO added no hold endpoint below the cell ECO's 3 ps limit (45 in both runs).
What remains is the output gate's enable from holding 4's ``due_stay[0]``: its launch came 24.6 ps earlier with ``delaybuf_90_clk`` out, and the other builder stages on that clock path (``delaybuf_92_clk`` to ``delaybuf_95_clk``) have 385 to 511 flops below them, over the ECO's bound of 200 (counted on run E's final database), so the ECO left them.

Capture-side delay stages (run G)
---------------------------------

Run F's late branch had no builder stage to take out: its worst path, ``combiner/sum/column[238]`` into ``partial[151]`` (-118.9 ps on the routed extraction), launched at 772 ps behind two clock net repair buffers and captured at 495 ps, below the partial-sum gate clone 55, which the tree had clocked 93 ps before the mean of 588 ps.
Since ``f175e39`` the choice also delays the gate nearest the capture register, by up to ``ECO_CLOCK_DELAY_STAGES`` (8) of the BUFx2 stages that the flow already puts in front of gates (18 ps each at SS), where the paths that the gate's flops launch keep ``ECO_CLOCK_ROOM_PS`` beyond the added delay, no port register or hardened block lies below it, and the hold paths captured below it from outside stay above -80 ps at FF (taken as 0.65 of the SS delay), for the cell ECO's chains of up to eight to repair.
Scan ports do not count as data ports here: the shift mode's port skew limit is 0.5 ns.

On run F's routed database (run G) the choice took no stage out and delayed ten gates by 32 stages in all:

=============================================  ======  ==================  ================
gate                                           stages  setup out (ps)      hold in (ps, FF)
=============================================  ======  ==================  ================
``combiner/sum/partial_gate/gate_clone55``     7       383.3               23.0
``combiner/sum/partial_gate/gate_clone54``     6       239.4               17.9
``port_clk_side/read_gate/gate_clone237``      4       531.8               23.9
``sequencer/out_gate/gate``                    3       152.3               21.9
``sequencer/out_gate/gate_clone272``           3       586.9               31.7
``combiner/sum/partial_gate/gate_clone53``     3       401.4               16.4
``combiner/sum/partial_gate/gate``             2       389.2               10.2
``feeder/staging[0].stage/drain_gate/gate``    2       401.9               9.1
``feeder/staging[4].stage/drain_gate/...159``  1       350.8               33.1
``port_clk_side/read_gate/gate``               1       728.6               36.3
=============================================  ======  ==================  ================

Eight of its 50 paths stayed below 5 ps on the prediction, all but one the sequencer's ``advanced`` flag into ``load_seq``, whose capture gate (``sequencer/free_gate_clone290``) has 18.4 ps of setup room on the paths its flops launch.
The repair, routed to round 16, read -48.1 ps on its own extraction (TNS -279.6 ps, against -118.9 and -1,812.8 ps before), and its route took the routing step's 268 markers in the north-strip window down to 6 (355, 277, 279, 224, 208, 183, 166, 153, 153, 77, 65, 65, 15, 11, 11, 6 and 6 over rounds 0 to 16).
