Run V, run U's routed top finished again with the mended finishing stage
========================================================================

Run V is the finishing stage of ``e617f39`` made in run U's build folder, from run U's routed database.
No input of an earlier stage changed after run U, whose ``make`` from an empty build folder made them, so ``make top-final`` started again at the finishing stage (the stamps of every earlier stage, tile ones included, compared equal).
It answers run U's whole sign-off run (``runs/top_run_u.rst``):

- the cell ECO puts each hold endpoint's chain in front of it as far as the endpoint's setup slack has a 40 ps room for each buffer, and the rest of the need on the legs of its hold paths, up to 20 of them through distinct pins, worst first, each leg taking as many buffers as its own setup slack has rooms for, less the buffers downstream of it on that path, in up to three passes over the endpoints that still miss;
- a new step ahead of the clock ECO routes again every clock net whose wire runs more than 40 um beyond twice its pins' half perimeter, each moved to a new net of the same name so that the incremental global route takes it up;
- marker nets whose names the database escapes are found again (37 of run U's routing markers had been read as gone).

Clock nets on a detour
----------------------

Run U's clock pin slew miss sat on the leaf net below the combiner's count row 2 gate clone 10.
Its 13 sinks lie within 15 um of their BUFx12f, but the net had 238.5 um of wire and 48 fF, since the global route had sent it 72 um south on M7 and back.
The pins had not moved since the tree, so the detour was the global route's own, round the crowded upper layers of the north strip.
Seven clock nets were routed that way, and they also carried every pin of run U's slew row.

A driver connected anew kept its old guides in a dry run, since the incremental global route takes up only new nets and nets whose pins changed.
Moving the pins to a new net of the same name gave new guides, and the clock wires step (``6_1_eco_wires``, 108 nets with the routing step's markers, router at 2,464 violations in its first round and 0 in its thirteenth) routed them as below.
The other four nets came back without a detour.

===================================================  ==========  ===========  ===========
clock net                                            half perim  run U wire   run V wire
===================================================  ==========  ===========  ===========
leaf below ``combiner/count[2].gate/gate_clone10``   19.9 um     238.5 um     42.0 um
``combiner/sum/column_gate/gate_clone49`` root       50.0 um     290.8 um     112.0 um
``reg_clk`` root                                     55.3 um     321.0 um     150.5 um
===================================================  ==========  ===========  ===========

The clock ECO then took out 5 builder stages and put 51 delay stages in front of 15 gates, from setup -120.7 ps at SS (TNS -2,919.5 ps) on its own extraction.
The sequencer's output gate kept its timing, since the flops below it launch with 25.5 ps of setup room.
Its route went 623, 220, 197, 84, 12, 12 and 0.
The threshold voltage ECO made 364, 76, 4 and 0 swaps, to setup -123.3 ps (TNS -170.5 ps) and hold -50.6 ps at FF.

Hold repair
-----------

The cell ECO took 92 hold endpoints at the fast corner and 8 more from the shift mode and flat timing, and put in 204 hold buffers, 5 repeaters and 23 slew repeaters.
Four endpoints had part of their chains on legs, for example ``combiner/master_row[2].value[28]`` (-34.2 ps, setup 66.3 ps), which got one buffer in front and three on ``combiner/_6680_/A2``.
No endpoint was left short on the session's own timing, so the second pass did not run.
The route went 3,127, 935, 744, 302, 170, 118, 92, 55, 55, 4, 4 and 0, and the extraction read hold +5.0 ps at SS and +2.4 ps at FF.
With no marker and no hold miss left, the stage took one cell ECO round.

In a dry run on run U's database before its first round, the same rules gave ``combiner/sum/partial[33]`` (-62.9 ps, setup 52.4 ps) one buffer in front and 16 on four legs of its adder, where run U had left it at -36.4 ps.
On run V's database that endpoint missed by only 8.3 ps before the round, since the count row 2 branch that launches into it no longer came late, and two buffers in front of it served.

The finishing stage took 2 hours 58 minutes at eight threads (the clock wires step 56 minutes, the clock ECO 49, the cell ECO round 64 with its endpoint and flat timing steps).

Sign-off
--------

``make signoff-tile signoff-top SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in the project checkout at ``e617f39`` with the rewritten pending rows (lock check compared) gives the verdicts below (``tile_signoff_v.txt``, ``top_signoff_v.txt``).

=====================  ===============================================  ==============================================
check                  run U                                            run V
=====================  ===============================================  ==============================================
setup at SS            -125.2 ps, 20 endpoints, TNS -555.7 ps (open)    -141.6 ps, 19 endpoints, TNS -548.4 ps (open)
hold                   -36.4 ps at FF, 6 endpoints (fails)              met, +2.4 ps at FF, +5.0 ps at SS
slew                   13 pins at SS, worst 245 ps, clock nets (open)   16 pins at SS, worst 325.8 ps, signal nets (open)
clock pin slew         180.1 ps at TT on 10 pins (fails)                pass
=====================  ===============================================  ==============================================

Hold is met at every corner in both modes, and the clock checks pass.
Setup and slew stand open on their rows, and both lose ground against run U and against the listed best figures of run E.

Setup's worst path is run U's, from holding 2's entry flag through the due flags' OR tree into ``sequencer/out_gate/gate/ENA``, now 16 ps longer.
The OR4 that drives the tree's long wire sees a 74 ps edge from the cell ECO's slew repeater (BUFx4f, nine loads) and takes 162.6 ps, against 140.4 ps in run U.
The holdings' due flags from ``load_seq[0]`` follow, to -61.7 ps.

Every slew pin over the limit is on a net that the cell ECO made, and each net went round in its incremental route through the north-strip window.
``combiner/eco_cells_slewnet_943853`` drives six loads within 50 um of its BUFx4f over 47.8 fF of wire (325.8 ps at SS), and the repeater net ``sequencer/net36606`` runs 60 um over 42.4 fF.
The cell ECO takes a second round only for a router marker or a hold miss, so these nets, new in its only round, were never looked at again.
A second round for a slew miss of its own, and a detour check on every net that the round routes, are the next changes to the stage, and neither is in the flow yet.

Project checks
--------------

In the same checkout, on run V's final netlists:

- ``make gatesim``: 10 of 10 chains at the top (47,382 flops) and the tile's chain return their patterns, no control output is unknown after reset, and the self-test's 5 damaged cases fail as they should (the first attempt's two Verilator builds stopped with a missing dependency file while the sign-off run compiled beside them, and passed when run again alone);
- ``make power``: full load 168.35 mW of standard cells, idle 10.05% and half rate 54.07% (limits 15% and 55%, both over their budgets of 8% and 54%);
- ``make level-metrics``: flop gating 99.87% in the tile and 96.82% at the top, SLVT 0.38% and 3.66% of cells, utilization 30.60% at the top;
- ``make -k flat-timing`` (``top_flat_timing_v.txt``): func slow reads setup -141.62 ps on 19 endpoints (the sign-off setup paths, on their row) and hold +5.03 ps; func fast meets both (hold +0.55 ps, on a path inside tile 7, whose own run reads +0.6 ps); shift slow meets both; shift fast misses hold by 0.55 ps on one endpoint, ``rst_n`` into ``reset/reset_sync/meta``, which has no row, so that run stops there;
- ``make power-selftest`` and ``make reports-selftest``: 19 of 19 damaged power cases behave as expected, and every damaged input and every miss without its row stops its flat timing or metrics run;
- ``make handoff``: GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels and the three activity files under ``build/handoff/`` (release 1.2).

Sign-off reads no hold check on ``rst_n``, which it times by its maximum delay alone, while flat timing gives the port a budget against its own reference arrival.
The cell ECO took that endpoint from flat timing's runs (-6.80 ps) and gave it one buffer, sized at 10 ps, which added about 6 ps at FF.
The session's own constraints have no hold check there either, so its later passes, which judge by that timing, could not see the endpoint again.
It is not repaired: a further cell ECO round and sign-off run were not made.
The next change to the stage is to judge such endpoints again by flat timing after the round.

The layout picture is ``top_routed_v.png`` (``make top-routed-image``).
