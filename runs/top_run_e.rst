Run E, run D's top finished again with the clock ECO
====================================================

Run E is run D's routed top taken through a new finishing stage: the clock ECO of ``runs/top_eco_clock.rst`` ahead of the threshold voltage ECO, and slew repeaters in the cell ECO.
Nothing before the finishing stage changed, and neither did the tile.

Build
-----

* Checkout: a clone of the repository at ``69ab82b``, whose build folder is a copy of run D's (``cp -al``, with the top's logs, reports, objects and finishing results copied in full so that nothing written in run E reaches run D's files).
  Every stamp but the finishing stage's was checked unchanged before the run, and ``make top-final`` rebuilt that stage alone, from run D's ``5_route.odb``, in 2 h 30 min.
  The second clone let run D's whole sign-off run read run D's files while run E was built; because its build folder is a linked copy made by hand, run E is not a closing build in the sense of the release (a build folder that started empty, or stages resumed by their stamps in the same checkout). Run D's own clone gives the same finishing stage by ``make top-final`` there, which has not been run.
* Changes against run D's finishing stage (``fc06245``):

  - the clock ECO (``flow/top/eco_clock.tcl`` chooses, the cell ECO's repair step takes the stages out and routes the changed nets), ``d5c6ffa``;
  - the cell ECO takes up to 250 hold endpoints (100 before) with chains of up to 4 buffers (3 before), ``d5c6ffa``;
  - slew repeaters in the cell ECO: a BUFx4f halfway to the loads of a signal net over 195 ps at the slow corner, where those loads keep 10 ps of setup slack (``920de31``, ``69ab82b``).

Finishing stage
---------------

=============================  ==========  ===========  ==========  ==========
figure                         routed      after the    after the   after the
                                           clock ECO    VT ECO      cell ECO
=============================  ==========  ===========  ==========  ==========
setup at SS (ps)               -76.5       -60.1        -38.9       -26.9
setup TNS at SS (ps)           -747.0      -541.9       -77.3       -53.4
hold at FF (ps)                -10.4       -10.4        -10.4       +2.4
router violations              47          0            0           0
=============================  ==========  ===========  ==========  ==========

The figures are the stage's own extractions under the flow's constraints; run D's column of the same table read -76.5, -57.2 and -42.8 ps without the clock ECO.

* Clock ECO (1 h 5 min): the choice (2 min) took out ``delaybuf_90_clk``, ``delaybuf_11_clk``, ``delaybuf_14_clk`` and ``delaybuf_36_clk`` (90.6 ps of stages; 140 flops below them) and routed 37 nets again (4 changed, 33 split on a pin). The router went 272, 80, 49, 47 and 0 over five rounds, so the 47 violations that run D's detailed routing had left in the north-strip window went too. Peak 24.2 GB.
* Threshold voltage ECO: 207 swaps in four rounds (196, 7, 4, 0). The combiner's final sum (``column[342]`` into ``partial[150]``), run D's worst path, ended at +1.7 ps; the output gate's enable paths had no cell left to swap (-38.9 ps).
* Cell ECO (55 min): the same 45 hold endpoints as in run D (38 in func, all but three on tile 1's feed inputs, and 7 more in shift; the flat runs added none) got 63 BUFx2, the OR tree's two long wires got a repeater each, and 9 nets got a slew repeater. 139 nets were routed again (130 changed, 9 split on a pin), and the router went 741, 88, 68, 7, 7 and 0 over six rounds. One slow net, the partial-sum wire into ``partial[150]`` (235 ps), was left without its slew repeater, since that endpoint had 1.7 ps of setup slack.

The clock ECO caused no new hold endpoint at the ECO's limit of 3 ps: the fast corner's shift of the launches below the removed stages stayed inside the hold slack those paths had.

Sign-off
--------

``signoff run signoff/mld_top.toml --only slack,clocks,electrical -j 8`` on the final database (8 min), then the whole run with ``--record`` (``top_signoff_e.txt``).

============================  ==================================  ==================================
check                         run D                               run E
============================  ==================================  ==================================
setup at SS (func)            -42.8 ps, 5 endpoints, TNS -147.0   -26.9 ps, 2 endpoints, TNS -53.4
hold (worst corner)           +2.4 ps at FF                       +2.4 ps at FF
slew over 200 ps              7 at SS, 3 at TT, 2 at FF           1 at each corner (234.9 ps at SS)
clock checks                  pass                                pass
============================  ==================================  ==================================

The two endpoints left are the output gate and its clone (``sequencer/out_gate/gate`` and ``gate_clone272``, ENA), from holding 4's ``due_stay[0]`` through the OR tree of the eight holdings' flags: 703 ps of data path across the north strip into a gate clocked 184 ps before the launching flop.
The one slew miss is ``combiner/sum/partial[150]/D``.

The whole run (53 min) ended SIGNOFF OPEN with 27 checks passed (routing, LVS, DRC on 217 of 1,083 windows, equivalence, gatesim, mutants at 27 of 30 and 16 of 20, power at 110.1 mW, IR at 1.57%), and slack and electrical open on their pending rows (``top_signoff_e.txt``).

Project checks
--------------

In the same clone at ``69ab82b``, on run E's final netlists:

* ``make gatesim``: 10 of 10 scan chains return their pattern (47,382 flops), the four-state reset leaves no control output unknown at either level, and the self-test's damaged cases fail as expected.
* ``make power``: idle 9.9% and half rate 54.0% of full load (limits 15% and 55%, budgets 8% and 54%), full load 167.9 mW of standard cells (top 26.6 mW, tiles 141.3 mW).
* ``make flat-timing`` with the whole run's SPEFs (``top_flat_timing_e.txt``): hold met in both modes at both corners (worst +0.55 ps at fast, inside the tiles); func setup at slow -26.95 ps on the sign-off paths, and -0.58 ps on ``scan_in[1]`` into tile 1's scan input, a max-delay path through the cell ECO's chain of four hold buffers, which sign-off with the tile's view reads as met. That flat miss is new in run E: the chain grew from three buffers to four with the raised chain limit.
* ``make level-metrics``: the top's flops at 597 to 682 ps at SS (mean 628 ps; run C 616 to 691, mean 647), gating 96.82%, SLVT 2.19% of cells, utilization 29.3%.
* ``make power-selftest reports-selftest handoff``: both self-tests pass (every damaged input stops its run), and the hand-off views of run E's databases were written (``build/handoff``, not committed).
