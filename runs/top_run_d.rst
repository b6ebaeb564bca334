Run D, the top after run C's fixes
==================================

Run D is the top built again by ``make`` in run C's clone, on the same RTL and the same tile, with the fixes that run C's record called for.
The tile's stamps did not change, so ``make`` kept the clone's tile and its views and started the top from synthesis.

Build
-----

* Checkout: run C's clone, pulled to ``629fdd6`` and then ``dceaf46`` while placement ran (that commit changed only the tree's and the finishing stage's inputs, and every stamp up to placement was checked unchanged before the pull). ``make top-grt`` built synthesis to global route in 1 h 40 min, and ``make top-route`` ran detailed routing from ``b08c93b``, whose changes lie in the finishing stage.
* Changes against run C that the build carries:

  - the shift SDC's budget on ``rst_n`` (``32d3e35``), which left the flow's stamps because no stage reads that SDC;
  - no buffer removal in the global route's setup repair (``b1ed5e8``);
  - clock gate clones grouped by column and by strip (``dceaf46``), so that the reset stage's north and south copies no longer share a clone in the middle channel.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run C
     - run D
   * - clock gate clones, delay stages
     - 288 clones, 147 stages before 95 gates, target 640.4 ps
     - 290 clones, 148 stages before 115 gates, target 621.3 ps
   * - setup after the tree's repair (SS)
     - -36.9 ps
     - -9.9 ps (2 endpoints, on the feeder's input gate enable)
   * - hold buffers after the tree
     - 4,383
     - 2,975
   * - global route overflow, wire
     - 0, 805,053 um
     - 0, 798,896 um
   * - buffers removed by the global route's setup repair
     - 39
     - 0
   * - setup at the global route's end (SS)
     - -9.9 ps, TNS -30.7 ps
     - +0.5 ps, TNS 0.0
   * - hold at the global route's end (FF)
     - -35.3 ps
     - -19.2 ps (``combiner/count[6].data[18]``)
   * - slew misses at the global route's end
     - 53 (worst ``tiles[0].tile/mx_valid``, 479.7 ps)
     - 8 (worst ``combiner/_6888_/A2``, 341.6 ps)

The reset stage's copies now sit 1 to 2 um from their gate clones (one, ``pipelined_rst_n_north1``, behind a tree buffer 23 um away), where run C's tree gave each an 92 to 117 um leaf from the middle channel.
The matrix broadcast's nets to tiles 0 and 4 kept their repeater, and none of them misses its slew at the global route.

The congestion of the global route run again on the tree database is that of run C (``top_congestion_d.txt``): the north-strip window at x 315 to 385 um reads 91.1% and 94.1% against 63.8% for the whole strip.
Run D changed nothing there.

Detailed routing
----------------

Nine rounds (0 to 8) in 1 h 36 min (peak 21.5 GB). The router's count at the end of each round (DRT-0199):

=====  ==========  ==========
round  run C       run D
=====  ==========  ==========
0      23,791      23,652
1      6,488       6,043
2      5,378       5,364
3      1,122       896
4      616         291
5      442         129
6      339         61
7      262         47
8      142         47
=====  ==========  ==========

All 47 lie in the north-strip window again, at x 341 to 369 um and y 177 to 184 um (21 end-of-line keep-out, 14 shorts, 4 end-of-line spacing, 4 cut spacing, 3 metal spacing, 1 cut short; 25 on M2).

Finishing stage
---------------

``make top-final`` at ``fc06245`` took 1 h 26 min: the fill, the threshold voltage ECO, both modes' endpoint steps and the four flat runs, the cell ECO in one attempt, and the final database and GDS.

======================  ===========  ==========  ==========
figure                  routed       after the   after the
                                     VT ECO      cell ECO
======================  ===========  ==========  ==========
setup at SS (ps)        -76.5        -57.2       -42.8
setup TNS at SS (ps)    -747.0       -164.2      -147.0
hold at FF (ps)         -10.4        -10.4       +2.4
router violations       47           47          0
======================  ===========  ==========  ==========

The figures are the stage's own extraction under the flow's constraints.
The VT ECO swapped 230 cells in four rounds (213, 8, 8, 1) and left the output gate's enable paths with no cell to swap.
Sign-off's constraints found 38 hold endpoints below 3 ps in func, all but three on tile 1's feed inputs (worst ``tiles[1].tile/fd_data[13]``, -10.4 ps), and 45 in shift, led by the scan inputs of tiles 1, 0 and 2 (-34.0, -30.8 and -21.8 ps).
The flat runs added no endpoint of their own.
The cell ECO put 61 BUFx2 before 45 endpoints (chains of two or three where the miss was larger) and 3 repeaters on the OR tree's two long wires and the combiner's partial-sum wire, routed 145 nets again (112 changed, 33 split on a pin), and the router went 495, 106, 69, 14, 10, 10 and 0 over its seven rounds (45 min, peak 24.2 GB).

Sign-off of slack, clocks and electrical
----------------------------------------

``signoff run signoff/mld_top.toml --only slack,clocks,electrical -j 8`` on the final database took 7 min (``top_signoff_d_partial.txt``).
The whole run, with routing, LVS, DRC and the rest, has not been made on run D yet.

============================  =====================================  ==================================
check                         run C's whole run                      run D
============================  =====================================  ==================================
setup at SS (func)            -67.0 ps, 9 endpoints, TNS -295.6 ps   -42.8 ps, 5 endpoints, TNS -147.0 ps
hold (worst corner)           -1.7 ps func, -4.0 ps shift, FF        +2.4 ps at FF
slew over 200 ps              53 at SS, 19 at TT, 19 at FF           7 at SS, 3 at TT, 2 at FF
clock pin slew at TT          62.5 ps on 2 pins                      45.9 ps, met
port skew                     25.7 ps                                39.4 ps (limit 44.4 ps)
============================  =====================================  ==================================

The two setup groups left are the combiner's final sum (``combiner/sum/column[342]`` into ``partial[150]``, -42.8 ps) and the OR tree of the holdings' flags into the sequencer's output gate enable (holding 2's ``entry_valid`` into ``out_gate/gate``, -40.6 ps).
At global route these paths met, so they lost about 77 ps between the global route's estimate and the extraction.
The worst slew is the north copy of the reset stage's data pin (``reset/pipelined_rst_n_north3``, 239 ps at SS).
Sign-off asks for the hold row and the clock slew row of ``signoff/pending`` to be removed, and they are.

Project checks
--------------

In the same clone at ``1ed3a63``, on run D's final netlists:

* ``make flat-timing`` with the SPEFs of the sign-off run above (``top_flat_timing_d.txt``): hold met in both modes at both corners (worst +0.55 ps at fast, inside the tiles), through the tile ports +9.8 ps at fast, and no hold path among the 100 worst across a tile boundary; func setup -42.8 ps at slow, the sign-off paths. Run C's flat hold misses on the smp_data ports (-25.3 ps at slow) are gone.
* ``make gatesim``: every scan chain returns its pattern (10 of 10, 47,382 flops, through the new hold buffers on the scan inputs), the four-state reset leaves no control output unknown at either level, and the self-test's 5 damaged cases fail as expected.

Not checked on run D: the whole sign-off run (routing, LVS, DRC, IR, power, mutants and the rest), power, level metrics, the reports and power self-tests, and the hand-off views.
