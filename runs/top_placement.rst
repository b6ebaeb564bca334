Top placement
=============

The top was placed twice on an early tile abstract (LEF with the M5 bands free, Liberty per corner written from the placed tile, clock insertion set to zero until the tile has its tree).
Both runs use the same scripts: tiles by query in two rows of four, all R0, channels of 6.912 um between columns and 8.64 um between rows, the feeder fenced into the south strip and the sequencer, combiner and register port into the north strip during global placement, an M8 and M9 mesh at 8.64 um, and two scan chains in placement order.

The first run used the abstract of the first, two-survivor tile (172.8 x 86.4 um).
Its worst path crossed the whole array, from the feeder's sequence number through the sequencer's busy flag and ``IN_FLIGHT`` into the combiner, at -38.9 ps (TNS -77.9 ps, 14 endpoints).
The second run used the one-survivor tile (134.8 x 67.0 um).
The outline shrank with it, the cross-array path got shorter, and the worst slack came to -1.4 ps.

==========================  ==================  ==================
figure                      two-survivor tile   one-survivor tile
==========================  ==================  ==================
outline (um)                713.7 x 210.6       561.6 x 171.7
aspect                      3.39                3.27
placed cells (top's own)    42,190              40,893
flops                       9,100               9,100
utilization outside tiles   24.6%               30.3%
setup WNS at SS (ps)        -38.9               -1.4
setup TNS at SS (ps)        -77.9               -3.5
failing endpoints           14                  4
hold WNS at FF (ps)         -0.4                -0.4
SLVT cells                  1.1%                0.9%
==========================  ==================  ==================

Both runs are within the trial-netlist bound of -44 ps.
The second run was made by ``make top-place`` at commit ``4c46398`` with four threads, in about 44 minutes, most of it timing-driven global placement.
The placed top passes the project's floorplan and scan check (outline, tile grid and orientation, channels, pin sides, layers, supplies, both chains).
Not run yet: clock tree, routing, IR drop, and the sign-off crossings check.
The flow printed an ``awk`` syntax error while it evaluated the top configuration before the tile views existed; the run went on and its results are complete, but the message needs a guard in the configuration.
