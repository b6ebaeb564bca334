Run C, the closing build
========================

Run C is the top built by ``make`` in a clean clone whose ``build/`` folder started empty, on the tile that the same clone rebuilt (``tile_signoff_close.txt``).
Its placement, tree and global route are in ``top_placement.rst`` and the run table (``README.rst``).
This record covers detailed routing, the finishing stage and the whole sign-off run, and the cause of the setup and slew misses that it leaves.

Build
-----

* Checkout: a clean clone, pulled to ``7d6e8a5`` before routing. The commits after ``a7a1238`` (the flow of the global route) changed only records, the README and ``signoff/pending``, so every stage's input stamp was unchanged and ``make`` resumed at detailed routing.
* Command: ``make signoff SIGNOFF_FLAGS=--record`` at the flow's eight threads. It ran the tile's whole run again (SIGNOFF PASS, 28 checks, figures equal to ``runs/signoff.csv``), then ``top-final`` (detailed routing, fill, the threshold voltage ECO, the cell ECO, the final database and the GDS with the tile merged) and the top's whole run.
* The project's checks ran as their own ``make`` targets in the same clone beside the top's whole run (``make -j4 gatesim power flat-timing level-metrics``, then the self-tests and ``make handoff``), because run one after the other they would not have ended inside the session. The ``make signoff`` process was ended once the top's whole run had started; the run itself went on and recorded its figures.

Detailed routing
----------------

Nine rounds (0 to 8) in 1 h 49 min (peak 21.9 GB), 713,759 um of wire. The router's count at the end of each round (DRT-0199):

=====  ==========  ===========================
round  run C       run P (RTL and tree before)
=====  ==========  ===========================
0      23,791      22,882
1      6,488       5,818
2      5,378       5,112
3      1,122       893
4      616         421
5      442         210
6      339         133
7      262         73
8      142         56
=====  ==========  ===========================

All 142 lie in the north-strip window, at x 327 to 383 um and y 178 to 184 um (69 end-of-line keep-out, 33 shorts, 15 cut spacing, 14 end-of-line spacing, 11 metal spacing; 71 on M2, 34 on M4, 19 on M3). The read selection rewritten by row did not relieve the window (``top_placement.rst``).

Finishing stage
---------------

The threshold voltage ECO (``flow/top/eco_vt.tcl``) made four rounds from the routed database's extraction:

======================  =========  ==========  ==========
figure                  round 1    after the   after the
                        (routed)   VT ECO      cell ECO
======================  =========  ==========  ==========
setup at SS (ps)        -66.7      -66.7       -67.0
setup TNS at SS (ps)    -771.4     -297.2      -299.3
hold at FF (ps)         -6.6       -9.2        +2.4
router violations       142        142         0
======================  =========  ==========  ==========

It swapped 263 cells (173 slew drivers and 86 setup cells to SLVT, 4 hold cells to RVT) in rounds of 254, 5, 4 and 0 swaps; the worst setup path had no cell left to swap.
The cell ECO (``flow/top/eco_cells.tcl``) put a BUFx2 delay buffer before each of the 4 hold endpoints under 1 ps and routed 38 nets again (8 changed, 30 whose wires end on a gcell line short of a pin's access point) in one attempt of 1 h 15 min. The router's count went 286, 161, 153, 79, 67, 67 and 0 over its seven rounds, from 142 before: the nets that the first routing left in conflict in the north-strip window were among those rerouted, and every other wire was kept.
The four repaired endpoints read +2.9 to +12.2 ps of hold after the ECO's own extraction.

The setup and slew misses
-------------------------

The worst setup path runs from holding 4's ``due_stay`` flop to the sequencer's output gate enable (``sequencer/out_gate/gate_clone273/ENA``), with the load sequence registers behind the same OR tree.
The due flags of the eight holdings, spread over the north strip, are ORed near x 426 um, and the clock gate's check sits about 150 ps earlier in the tree than the flops.
``top_run_c_setup_path.txt`` has the path from the global route's estimate and from the extraction, and the net's history by database:

* After placement and the tree, the wire from holding 4's driver at x 146 um had a repeater at x 192 um.
* The global route's setup repair took that repeater out (it removed 39 buffers in all), which left one 280 um wire to the OR gate.
* The global route's estimate gave that wire 51 fF and 94 ps; the extraction gives 62 fF and 135 ps, and a 403 ps edge at the OR gate, which adds another 26 ps there. The path read -3.4 ps at global route and -66.7 ps routed.

The worst slew misses have the same cause: the net to ``tiles[0].tile/mx_valid`` had a repeater at x 10 um next to tiles 0 and 4 until the global route, whose repair removed it and left the matrix broadcast's buffer at x 144 um driving both tiles' pins at x 1 um (468 ps at SS).

Fixes for the next build, neither run yet:

* The global route's setup repair removes no buffer (``-skip_buffer_removal`` in ``flow/top/pre_global_route.tcl``). This changes the route stage and so reruns the top from the global route on.
* The cell ECO can put repeaters on the long wires of the setup paths that remain (``ECO_CELLS_REPEATERS = 1``). A dry run on run C's database after the threshold voltage ECO chose 3 wires (280 um, 120 um and 163 um) and placed 4 repeaters legally; it has not been routed or extracted, so it is off by default.

Whole sign-off run
------------------

``signoff run signoff/mld_top.toml -j 8 --record`` on run C's final database took 56 minutes (``top_signoff_c.txt``): 21 checks passed, and it ended SIGNOFF FAIL.

* Open, with their rows in ``signoff/pending``: setup -67.0 ps at SS (9 endpoints, TNS -295.6 ps), hold -1.7 ps at FF in func (``smp_data[189]`` into ``feeder/lanes[189]``) and -4.0 ps in shift (``scan_in[0]`` into ``tiles[0].tile/scan_in``), 53 slew misses at SS and 19 at TT and FF, and 62.5 ps clock pin slew at TT on 2 pins.
* Failed on the pending list: its rows for routing, LVS and DRC stood for misses that run C does not have. Routing has no open or short, LVS traces every pin to its net, and the DRC deck found 0 violations in its 217 windows. The rows are removed.
* Failed on the shift constraints: ``rst_n`` kept the functional bound and hold exception, which match no path in shift mode, because its synchronizer's flops take their scan inputs there (``exceptions``), and its input delay of 0 ns missed the tester budget of 4 ns (``sdc``). In PE the flops' clock reached them without a gate and OpenSTA kept a path to their data pins; in run C they sit behind a free-running gate whose test enable is held high in shift. ``rst_n`` now has the other shift inputs' budget, and no exception in shift.
* Passed: lock, placement, size, design, structure, grid, crossings, bench, macros, parasitics, corners, coverage, power (110.1 mW at the workload), constrained, IR (VSS 1.41%, VDD 1.57%), equivalence, gate-level simulation, the RTL check, mutants (27 of 30, 16 of 20), levels and goals.

Project checks
--------------

On run C's final netlists, in the same clone:

* ``make gatesim``: 10 of 10 scan chains (47,382 flops) return their pattern, the four-state reset leaves no control output unknown at either level, and the self-test's 5 damaged cases fail as expected.
* ``make power`` (``build/power/power.rpt``, SAIF per mode): full-load standard-cell power 167.9 mW (tiles 141.3, top 26.5), half rate 54.0% and idle 9.8% of it, within the limits of 55% and 15%; half rate meets the plan's budget of 54% and idle misses its 8%.
* ``make flat-timing`` (``top_flat_timing_c.txt``): hold across the tile boundary +21.0 ps at fast (run PE: -14.0 ps); the func hold misses left are smp_data ports into the feeder's lanes.
* ``make level-metrics`` (parasitics estimated from placement): gating share tile 99.87% and top 96.82%, SLVT share 0.38% and 2.09%, top flops clocked at 616 to 691 ps at SS.

Release run
-----------

``signoff run signoff/mld_top.toml --release -j 8`` on run C's databases, with the corrected shift constraints and pending list of ``238368e``, took 53 minutes (``top_signoff_release_c.txt``).
It passed 26 checks, among them exceptions, sdc, routing, LVS and DRC, and failed on the open items (slack, clocks and electrical, each on its pending row, which a release run does not accept) and on the record: the corrected shift constraints have 16 exceptions where ``runs/signoff.csv`` had 18 from the whole run.
``signoff run signoff/mld_top.toml --only exceptions --record`` on the same databases then renewed the recorded count (16 exceptions, 1,612 excepted endpoints); the release run was not repeated after it.
