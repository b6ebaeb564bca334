Run F, both levels from an empty build folder
=============================================

Run F is the first build after the register port's mend (``7a22f17``) and the full-rate grid (``1f0ea4e``).
It was made by ``make`` in a clean clone whose build folder started empty, at eight threads: ``make tile-final`` at ``c537607`` (the tile's inputs have not changed since), ``make top-views`` and the top's synthesis to global route, then ``make top-route`` and ``make top-final`` from ``1f0ea4e``, whose changes lie in the top's grid and the sign-off configuration.
A first top build at ``f03dc95`` was stopped at its global route, once the full-rate IR estimate showed that its grid could not meet 2% (``ir_full_rate.rst``), and the top was made again from its floorplan.

Tile
----

Synthesis to GDS took 37 minutes, and detailed routing ended at 0 violations.
The tile's views are those the top was built on.
Its whole sign-off run with the new feed points (``tile_signoff_f.txt``) ends SIGNOFF PASS with 27 checks passed: setup +14.4 ps at SS, hold +0.6 ps at FF, port skew 36.2 ps, IR 0.70% at full rate, power 27.96 mW in the full-rate window, mutants 27 of 30 and 14 of 20, coverage 100% with the listed exclusions.

Top, up to the global route
---------------------------

=====================================  ==============================  ==============================
figure                                 run D                           run F
=====================================  ==============================  ==============================
setup after the tree's repair (SS)     -9.9 ps (2 endpoints)           -22.0 ps (2 endpoints, the feeder's input gate enable)
hold buffers after the tree            2,975                           2,745
global route overflow, wire            0, 798,896 um                   0, 806,430 um
setup at the global route's end (SS)   +0.5 ps                         -58.8 ps (TNS -123.4 ps)
hold at the global route's end (FF)    -19.2 ps                        -75.6 ps (1,155 endpoints at first, 31 min of repair)
=====================================  ==============================  ==============================

The worst setup path at the global route's end runs from ``combiner/sum/column[238]`` into ``partial[151]``, and it is a clock path: the launching flop is clocked at 789 ps and the capturing one at 551 ps.
The launch branch passes two buffers that the repair put on the clock trunk (``wire31911``, ``load_slew31910``, 104 ps), a builder delay stage (``delaybuf_25``, 71 ps) and, below the column gate's clone 47, a buffer that drives a long leaf (103 ps).
The hold misses of the global route sit on the holdings' capture registers and the combiner's count rows, the same skew seen from the other side.
The placement of this build differs from run D's (new RTL of the register side, new grid), and the tree builder's split of the column band's clock again leaves one late branch; this is the class that the clock ECO of the finishing stage works on.

Detailed routing
----------------

Nine rounds (0 to 8) in 66 minutes at eight threads. The router's count at the end of each round (DRT-0199):

=====  ==========  ==========
round  run D       run F
=====  ==========  ==========
0      23,652      28,258
1      6,043       8,469
2      5,364       7,362
3      896         1,949
4      291         1,205
5      129         645
6      61          425
7      47          353
8      47          268
=====  ==========  ==========

All 268 lie in the north-strip window again, at x 340 to 380 um and y 170 to 190 um (132 end-of-line keep-out, 70 shorts, 34 end-of-line spacing, 18 metal spacing, 12 cut spacing, 2 cut shorts; 149 on M2, 60 on M3, 36 on M4).
The window holds the register block, the combiner's master rows and the register port, the same class as in runs C and D, and the finishing stage's reroutes are what cleared it there.
The higher counts of the early rounds elsewhere went away by round 8.

Finishing stage
---------------

On the routed database's extraction the clock ECO's choice read setup -118.9 ps at the slow corner (TNS -1,812.8 ps) and hold -79.0 ps at the fast corner.
It took no stage out: the late column branch has no builder delay stage on the launch side of its failing paths (``no further stage to take out`` on every one), and the two stages on the sequencer's late paths (``delaybuf_67_clk``, ``delaybuf_68_clk``) would have put flops below the mean arrival of 588.1 ps.
The threshold voltage ECO made 407, 57 and 13 swaps over three rounds (159 slew drivers to SLVT in the first), and left setup at -112.7 ps on ``partial[151]``, a path with no cell left to swap.

The first attempt of the stage stopped at its flat runs: flat timing now fails on a miss without its row in ``signoff/pending``, and the stage runs it only to collect hold endpoints for the cell ECO, before the repair (``flat func slow hold WNS -5.71 ps ... has no row flat-timing/hold/func/slow``).
Those runs now pass ``LIMITS=0`` (``fc6cc37``), and the stage was made again from the routed database.
The cell ECO then took 90 hold endpoints in func and 94 in shift, the worst the holdings' capture registers at -75.7 ps, which got chains of four BUFx2.
It put 257 hold buffers and 27 slew repeaters in, routed 455 nets again (428 changed, 27 split on a pin), and the router went 3,247, 1,070, 964, 516, 339, 282, 245, 224 and 206 over its nine rounds, so 206 violations are left, all in the north-strip window.
Its extraction reads setup -112.6 ps at the slow corner (TNS -606.9 ps) and hold -31.0 ps at the fast corner.
The stage took 58 minutes, and ``6_final.odb`` and the merged GDS were written.

Sign-off
--------

``signoff run signoff/mld_top.toml --only power,ir,slack,clocks,electrical,routing -j 8`` on the final database (8 minutes, ``top_signoff_f_partial.txt``; ``top_routed_f.png`` is the routed layout, its M8 and M9 straps on top):

===================  ==========================================================================
check                run F
===================  ==========================================================================
power                pass, 250.5 mW in the full-rate window (every tile at its run's 27.96 mW)
ir                   pass, VSS 1.718% (12.0 mV at tile 0), VDD 1.497% (10.5 mV at tile 7), limit 2%
clocks               pass, port skew 27.9 ps on clk and 17.6 ps on reg_clk
slack                setup -112.6 ps at SS on 17 endpoints (``column[238]`` into ``partial[151]``), open on its row; hold -23.1 ps at FF on 12 endpoints (``tiles[2].tile/rs_data[28]`` into holding 2's capture register), which has no row
electrical           16 pins over the slew limit at SS (worst ``combiner/_6914_/A1``, 659 ps), 13 at TT, 10 at FF, open on its row
routing              206 router violations, all in the north-strip window, which has no row
===================  ==========================================================================

The register side keeps its 2.25 ns input budget: the worst ``reg_clk`` path at the global route's end, ``reg_req`` into the acknowledge's clock gate enable after the constraints' 2.25 ns of input delay, had 2,269.6 ps of slack. In the partial sign-off run the output budget items pass at every corner in both modes; the input paths are judged within setup, whose 17 failing endpoints were not listed one by one.
Whole sign-off run
------------------

``signoff run signoff/mld_top.toml -j 8 --record`` on the same final database (32 minutes, ``top_signoff_f.txt``) ends SIGNOFF FAIL with 23 checks passed.
Bench, gate-level simulation, equivalence, the RTL check, coverage, mutants (2 of 2 items), crossings, constraints, corners, clocks, power (250.49 mW) and IR pass.
Failed: slack (hold -23.1 ps at FF in both modes, no pending row), routing (27 of 31 items, every marker in the north-strip window), LVS (33 shorts, the router's shorts in that window) and DRC (6 rules with 2 to 4 markers each on M4 to M6 and V4 to V6, at x 340 to 361 um and y 182 to 185 um, the same window).
Open on their rows: setup (-112.6 ps at SS on 17 endpoints) and slew (16 pins at SS).
Its lock check reads N/A, since the clone lies outside the project's folder; ``signoff lock`` in the project's checkout passes.

The window
----------

At x 339 to 347 um and y 179 to 187 um the final layout holds 61.1 um2 of cells in 64 um2 and 2,051 pins, 94 of its buffers the electrical repair's long-wire buffers (``wire*``) and 17 its slew buffers (``load_slew*``).
The placed database already had 49.6 um2 there with 90 and 16 of them: the repair after global placement buffers the long nets that run along the top rows of the north strip (the holdings' ``tile_stay_data`` from the tiles, the sequencer's and the register block's long nets), and every 8 um window of the strip's top row band (y 176 to 184 um) is 65% to 79% full after placement with 34 to 113 such buffers, against the density target of 55%.
The finishing stage's reroutes work on wires whose pins already crowd the window, which is why the markers stay there.

Project checks
--------------

In the same clone, on run F's final netlists and the whole run's parasitics:

- ``make gatesim``: passes (scan shift through every chain, four-state reset), with its self-test cases;
- ``make power``: idle 9.9% and half rate 54.0% of the full load's 167.97 mW of standard cells, both within their limits (15% and 55%);
- ``make flat-timing``: func slow misses setup by -112.60 ps on 17 endpoints (the sign-off paths, open on its row) and meets hold (+13.39 ps); func fast fails on hold -23.11 ps (11 endpoints, the holdings' capture registers, the same paths as sign-off's hold miss), which has no row in ``signoff/pending``, and make stopped there, so the shift runs did not run;
- ``make level-metrics``: flop gating 96.82% (at least 92%) and SLVT 3.39% of cells (at most 28%), met;
- ``make power-selftest`` and ``make reports-selftest``: every damaged input and every over-limit figure without its row stops its run, including the new over-limit cases.

Run G (``top_run_g.rst``) finished this routed database again.
