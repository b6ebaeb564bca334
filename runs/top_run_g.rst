Run G, run F's routed top finished again
========================================

Run G is the finishing stage made again on run F's routed database (``5_route.odb``, the tile and every earlier stage unchanged), with the changes that run F's partial and whole sign-off runs called for (``runs/top_run_f.rst``):

- the clock ECO delays the clock gate nearest a capture register where no builder stage on the launch side can come out (``f175e39``; Clock ECO after routing, section Capture-side delay stages);
- the ECO routes run to round 16, the last round before the router rips up every net again;
- a net whose loads see 400 ps or more gets its slew repeater whatever its setup slack;
- hold chains of up to eight buffers;
- the cell ECO routes the nets of the markers that its input carries again from new guides (``eb8d4d8``);
- a second cell ECO round where the first leaves a marker or a hold miss (``9c08441``).

It was made in a second clone whose build folder is a copy of run F's, so it is not a build from an empty folder.
``make top-final`` at ``2b78a23`` made the stage up to the first cell ECO round and the final database (1 h 57 min at eight threads); the second round did not exist yet, and was then made by its own targets, ``make top-eco-cells-round2`` and ``make top-final-write`` at ``9c08441`` (1 h 3 min), on the first round's results, after the first round's logs, markers and extraction had been put aside as the recipe does.
The stage's stamp was then written for the recipe of ``7eb94b9`` and the final files' dates set after it, so that make takes the stage as made; from an empty build folder, ``make top-final`` runs both rounds in one stage.
The second round's cleaning removed the first round's count file (the recipe keeps it under another stem since ``7eb94b9``); the first round's figures below come from its log.

Clock ECO
---------

No builder stage came out. Ten gates were delayed by 32 stages (the table in Clock ECO after routing).
The repair's route took the routing step's 268 markers to 6 over 17 rounds (355, 277, 279, 224, 208, 183, 166, 153, 153, 77, 65, 65, 15, 11, 11, 6, 6), and its extraction read setup -48.1 ps at SS (TNS -279.6 ps) against run F's -118.9 ps (TNS -1,812.8 ps).

Threshold voltage ECO
---------------------

Four rounds of 385, 99, 25 and 1 swaps: setup -35.8 ps at SS, hold -83.8 ps at SS and -75.6 ps at FF on the stage's own extraction.

Cell ECO
--------

=====================================  ====================================  ====================================
figure                                 first round                           second round
=====================================  ====================================  ====================================
hold endpoints                         168 (+4 shift, +7 flat func fast)     51 (41 in each mode)
hold buffers, slew repeaters           438, 28                               44, 6
nets routed again                      779 (662 changed, 6 split on a pin,   107 (100 changed, 6 split, 1 on its
                                       111 on the routing step's markers)    input's marker)
router violations by round            6050, 1802, 1509, 820, 490, 346,      1400, 505, 436, 231, 166, 76, 63,
                                       263, 178, 141, 83, 53, 35, 35, 3,     63, 0
                                       2, 1, 1
extraction: setup at SS, hold at FF    -34.0 ps (TNS -161.6 ps), -3.6 ps     -33.6 ps (TNS -156.2 ps), -0.7 ps
=====================================  ====================================  ====================================

The first round routed the routing step's marker nets again (the file that ``eb8d4d8`` then replaced by the clock ECO's own markers), which is why its first rounds counted more violations than run F's.
A partial sign-off run on the first round's database (``--only power,ir,slack,clocks,electrical,routing``, not committed) read setup -34.0 ps on 10 endpoints, hold -3.7 ps on 4, 24 slew pins at SS (worst 351 ps, the net that run F left at 656 ps, now split once), and its one short.
The slew repeater left ``combiner/eco_cells_slewnet_939016`` (234 ps) alone in the second round, since one of its loads had -20.7 ps of setup slack.

Sign-off
--------

``signoff run signoff/mld_top.toml -j 8 --record`` on the final database (35 minutes, ``top_signoff_g.txt``) ends SIGNOFF FAIL with 26 checks passed: routing (0 router violations), LVS, DRC (217 of 1,083 windows), equivalence, the RTL check, the bench on the RTL and the netlists, gate-level simulation, coverage, mutants (27 of 30 and 17 of 20), crossings, constraints, corners, clocks, power (250.5 mW at full rate) and IR at full rate (VSS 1.72%, VDD 1.50%) pass.
Slack fails on hold alone, -0.71 ps at FF on 2 endpoints (``registers/block_count[28]`` into ``port_clk_side/read_data[28]``), which had no row in ``signoff/pending`` when it ran; setup (-33.6 ps at SS on 10 endpoints) and slew (12 pins at SS, worst 232.7 ps) are open on their rows.
With the rows that carry run G's figures, hold among them, a run of slack and electrical on the same database reads both OPEN (``top_signoff_g_rows.txt``).
The shift mode's port skew on ``clk`` is 68.7 ps at SS (limit 0.5 ns), at ``port_clk_side/read_data[19]``, the end of a scan chain behind one of the delayed gates; the functional mode's is 26.0 ps (limit 44.4 ps).

Project checks
--------------

In the same clone, on run G's final netlists and the whole run's parasitics:

- ``make gatesim``: 10 of 10 chains at the top (47,382 flops) and the tile's chain return their patterns, no control output is unknown after reset, and the damaged cases fail as they should;
- ``make power``: full load 168.02 mW of standard cells, idle 9.9% and half rate 54.0% (limits 15% and 55%, budgets 8% and 54%);
- ``make level-metrics``: flop gating 99.87% in the tile and 96.82% at the top, SLVT 0.38% and 3.24% of cells, utilization 29.5% at the top;
- ``make flat-timing`` (``top_flat_timing_g.txt``): func slow setup -33.63 ps (the sign-off setup paths) and hold +13.37 ps; func fast and shift fast hold -0.71 ps on ``read_data[28]`` and -0.13 ps on ``read_data[17]``, the sign-off hold endpoints; shift slow met. Its first run stopped at func fast, whose miss had no row yet, and the rows ``flat-timing/hold/func/fast`` and ``flat-timing/hold/shift/fast`` were added before the runs that followed;
- ``make power-selftest`` and ``make reports-selftest``: every damaged input and every over-limit figure without its row stops its run.

The layout picture is ``top_routed_g.png`` (``make top-routed-image``).
