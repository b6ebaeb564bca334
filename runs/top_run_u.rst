Run U, both levels from an empty build folder
=============================================

Run U is the first layout of both levels made by ``make`` from an empty build folder since run F's tile, with the flow and RTL of ``3b2d079``.
It answers run G's whole sign-off run (``runs/top_run_g.rst``):

- the cell ECO gives an endpoint whose setup slack is under its 40 ps room a hold chain on one leg of its hold path, the input pin nearest the endpoint with that room, and in front of the endpoint where no leg has it, so no hold endpoint is skipped (run G's ``read_data[28]`` had -0.71 ps with 14.1 ps of setup slack, and on run G's final database the leg found is ``registers/_1761_/B2`` with 714 ps);
- a net whose loads see more than sign-off's slew limit gets its repeater whatever its setup slack (run G: at twice the limit);
- more hold endpoints than the cell ECO takes (600) stop the stage instead of leaving the rest;
- the sequencer's two reductions of the holdings' due flags are kept nets, so that ``advanced`` chooses between them at the output stage (run G's worst setup path sent ``advanced`` out into the reduction across the strip).

The build
---------

``make tile-final top-views`` at ``260d3a6`` built the tile and its views in 36 minutes at eight threads; no tile input changed up to ``3b2d079``, whose ``make top-final`` then built the top in the same folder.
The tile's final database is byte for byte run F's, and so are its four views.

Synthesis gave 37,520 cells (35,463 logic cells), 7 more than run G's netlist.
At placement setup met on ideal clocks (+1.6 ps), and the tree step's hold repair put in 3,561 buffers.
The global route had no overflow, but its repairs ended at setup -115.0 ps (TNS -1,951.4 ps) and hold -22.6 ps on the global route's estimate, against run F's -58.8 ps and -75.6 ps; its hold repair took 73 of the step's 89 minutes.
The tree clocked the sequencer's output gate 41 ps earlier than run F's tree did (548.5 ps against 589.6 ps at SS on the placement estimate), while the holdings' flops that launch into its enable came out as before.

Detailed routing ended at 69 violations after rounds of 29,089, 8,826, 7,692, 1,830, 939, 561, 290, 202 and 69, in 59 minutes (run F: 268 after nine rounds in 66 minutes).

The clock ECO, on the routed extraction (setup -208.5 ps at SS, TNS -3,929.3 ps), took out 3 builder stages and delayed 10 gates by 53 stages, among them the sequencer output gate's two clones by five each.
The gate itself kept its timing, since the flops below it launch with 25.8 ps of setup room, so its enable path from holding 2's entry flag stayed at -120.0 ps.
Its route went 400, 120, 93, 48, 46, 42, 42 and 0, and its extraction read setup -121.6 ps (TNS -596.4 ps) and hold -72.7 ps at FF.
The threshold voltage ECO made 336, 102, 5 and 1 swaps, to setup -121.6 ps (TNS -290.7 ps) and hold -118.3 ps at SS and -68.9 ps at FF; it found no cell to swap on the output gate's path.

The first cell ECO round took 136 hold endpoints at the fast corner and 9 more from the mode and flat runs, put in 389 hold buffers, 5 repeaters and 19 slew repeaters, and routed 590 nets again, with the router at 2,800, 548, 387, 179, 106, 62, 28, 27, 27 and 0.
Five endpoints with less than 40 ps of setup slack got their chains on a leg, for example ``combiner/sum/partial[31]`` (-43.8 ps, setup 18.8 ps) five buffers before ``combiner/sum/_5757_/A`` (setup 579.9 ps).
Its extraction read setup -125.7 ps (TNS -304.2 ps) and hold -50.0 ps at SS and -49.8 ps at FF.
The worst hold endpoint, ``combiner/sum/partial[33]`` (-79.0 ps before the round), had 52.4 ps of setup slack, so the setup room rule cut its chain to one buffer, and the leg rule, which only takes endpoints under one room, did not apply.
That rule still gives a short chain where the endpoint has one or two rooms of setup slack and the leg has more.

The second round took 30 hold endpoints at the fast corner and 1 from the flat shift run, and put 46 hold buffers and 4 slew repeaters in, 11 of the chains on legs; the router went 594, 100, 89, 26, 26 and 0.
Its extraction reads setup -125.2 ps at SS (TNS -555.7 ps) and hold -26.5 ps at SS and -36.4 ps at FF, so the stage ends with hold misses on six of its endpoints:

=========================================  ==============  ==============  ==============
endpoint                                   before round 2  after round 2   setup after
=========================================  ==============  ==============  ==============
``combiner/sum/partial[33]``               -50.0 ps        -36.4 ps        18.6 ps
``combiner/sum/partial[31]``               -43.1 ps        -9.7 ps         19.2 ps
``combiner/sum/partial[30]``               -8.9 ps         -4.2 ps         16.8 ps
``port_clk_side/read_data[17]``            -12.6 ps        -1.1 ps         11.6 ps
``port_clk_side/read_data[10]``            -12.4 ps        -0.5 ps         18.4 ps
``port_clk_side/read_data[16]``            -11.4 ps        -0.3 ps         13.0 ps
=========================================  ==============  ==============  ==============

Two rules of the cell ECO leave them, so the finishing stage still declines part of a hold repair:

- A leg delays the endpoint's worst hold path only. ``partial[33]`` has several short legs into its adder, and six buffers on the worst one (``combiner/sum/_5752_/A``) left the next at -36.4 ps.
- An endpoint with one or two rooms of setup slack gets its chain in front of itself, cut to one buffer a room, and the leg rule does not apply to it. The register read's data registers had 40 to 48 ps of setup slack and -10 to -12.6 ps of hold, and one buffer each left three of them just short.

The fix is to repair each endpoint leg by leg until its own hold meets, and to use a leg whenever the endpoint's setup room cuts the chain short of the need.

Sign-off
--------

``make -o signoff-tile signoff-top SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in the project checkout (30 minutes, ``top_signoff_u.txt``, lock check compared) ends SIGNOFF FAIL with 26 checks passed: routing (0 router violations), LVS, DRC (0 violations in 217 of 1,083 windows), equivalence, the RTL check, the bench on the RTL and the netlists, gate-level simulation, coverage, mutants (27 of 30 and 17 of 20), crossings, constraints, corners, power (251.0 mW at full rate) and IR at full rate (VSS 1.72%, VDD 1.50%) pass.
The tile's whole run (``tile_signoff_u.txt``, same checkout) ends SIGNOFF PASS with 28 checks passed.

=====================  ===============================================  ==============================================
check                  run G                                            run U
=====================  ===============================================  ==============================================
setup at SS            -33.6 ps, 10 endpoints, TNS -156.2 ps (open)     -125.2 ps, 20 endpoints, TNS -555.7 ps (open)
hold at FF             -0.71 ps, 2 endpoints                            -36.4 ps, 6 endpoints (also SS and TT, 2 each)
slew at SS             12 pins, worst 232.7 ps (open)                   13 pins, worst 245 ps, all on clock nets (open)
clock pin slew         pass                                             180.1 ps at TT on 10 pins (limit 60 ps)
=====================  ===============================================  ==============================================

Slack fails on hold in every corner of both modes (the endpoints of the cell ECO's second round above), and setup is open on its row, the worst from holding 2's entry flag into ``sequencer/out_gate/gate/ENA``.
Of the other 19 setup endpoints, 10 are paths from the sequencer's ``load_seq[0]`` into the holdings' due flags, 4 the combiner's partial sums, 3 the matrix broadcast into tiles 0 and 4 (read through the views; flat timing meets them), and 2 end at ``feeder/open_valid`` and ``sequencer/load_seq[5]``.
The whole run started before the pending rows were rewritten for run U, so its open items quote run G's rows; the items' keys are the same.
Clocks fails on the clock pin slew of one leaf net below the combiner's count row 2 gate clone (``clkbuf_1_0__f_combiner/count[2].gate/gate_clone10_gclk``, a BUFx12f with 13 sinks).
Every slew pin over the limit is on a clock net (the buffers below the combiner's column gate clone 49 at 245 ps, ``clkbuf_leaf_15`` at 240 ps, four holding gates' clock pins at 219 to 220 ps), so the cell ECO's signal repeaters cleared every signal pin but could not reach these.

Project checks
--------------

In the same checkout, on run U's final netlists:

- ``make gatesim``: 10 of 10 chains at the top (47,382 flops) and the tile's chain return their patterns, no control output is unknown after reset, and the self-test's 5 damaged cases fail as they should;
- ``make power``: full load 168.41 mW of standard cells, idle 10.08% and half rate 54.08% (limits 15% and 55%, both over their budgets of 8% and 54%);
- ``make level-metrics``: flop gating 99.87% in the tile and 96.82% at the top, SLVT 0.38% and 3.56% of cells, utilization 30.66% at the top;
- ``make flat-timing`` (``top_flat_timing_u.txt``): func slow reads setup -125.18 ps on 17 endpoints (the sign-off setup paths, on their row) and hold -26.51 ps on 2, func fast meets setup (+174.33 ps) and misses hold by -36.44 ps on 7 endpoints, the sign-off hold endpoints and ``port_clk_side/read_data[13]`` (by less than 0.01 ps); shift slow and shift fast meet setup and read the same hold misses (-26.51 ps on 2 and -36.44 ps on 7); each hold miss has no row, so each run stops on it, and ``make -k flat-timing`` ran the four runs; no port path and none of the 100 worst hold paths crosses a tile boundary;
- ``make power-selftest`` and ``make reports-selftest``: 19 of 19 damaged power cases behave as expected, and every damaged input and every miss without its row stops its flat timing or metrics run;
- ``make handoff``: GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels and the three activity files under ``build/handoff/`` (release 1.1).

The layout picture is ``top_routed_u.png`` (``make top-routed-image``).
