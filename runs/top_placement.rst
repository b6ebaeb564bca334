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

The north-strip routing window
------------------------------

Runs I to PE left every detailed-routing marker of the top in one window of the north strip, at x 345 to 380 um.
``flow/top/report_window.tcl`` reports what fills such a window and what draws it there; its output for run P, placed and routed, is ``top_window_report.txt``.
In run P the window above the column bands held the register block's read selection and coefficient shadows on top of the combiner's master rows, 66.5% of its area and 16.2 signal pins per um2 once placed (the strip's mean 45.8%), and 622 repeaters of the strip's east-west buses landed on the same rows.
37 of the router's 56 markers named a register-block net or cell.
The read selection alone was 1,248 cells, a priority chain over all 72 coefficient words with a sign extension per word, and 1,042 of them served one read data bit each.

Trial S moved the register block into a placement fence of its own in the column bands under the register port (``trials/top_register_fence.diff``), on run P's floorplan with the free-running gates of the clock tree.
Its placement took the block out of the strip above the bands, and global routing came out 3% shorter (775,932 um against 801,572 um) with no overflow.
The congestion map, from the heat map of the global route run again on each tree database (``flow/top/congestion_image.tcl``, windows by ``scripts/congestion_windows.py``), shows the hot spot moved one window west rather than gone:

==================  =====================  =====================
north strip window  run P, mean (> 90%)    trial S, mean (> 90%)
==================  =====================  =====================
x 280 to 315 um     79.2% (264 bins)       85.6% (890 bins)
x 315 to 350 um     92.0% (1,370 bins)     95.0% (1,832 bins)
x 350 to 385 um     94.2% (1,750 bins)     84.9% (552 bins)
x 385 to 420 um     82.1% (499 bins)       66.2% (53 bins)
whole strip         64.4% (4,497 bins)     61.6% (3,728 bins)
==================  =====================  =====================

Pictures: ``top_congestion_p.png`` and ``top_congestion_s.png``.
The fence also crowded the count registers of column 2, whose band it shares, and the global route's hold repair sat at -60 ps on ``combiner/count[6].data[47]`` for over 20 minutes, where trial R, without the fence, reached its margin.
The fence is therefore out of the flow again.

The cause is the read selection's size, so it was rewritten: each row of six shadows and six master words selects its own field with one-hot AND-OR logic, and the addressed field is sign-extended once after the OR.
Yosys proves the new module equivalent to the old one (911 of 911 points), with 2,314 generic gates instead of 3,478 and 86 multiplexers instead of 2,358.
On the new RTL the bench passes 16 of 16, the top's mutant draw 27 of 30 and 16 of 20, and coverage passes (``signoff run signoff/mld_top.toml --only lock,design,bench,mutants,coverage``).
Run C, the closing build from make with the new RTL and without the fence, is the first placement of it.
Its register block fell from 24.8% to 15.7% of the window's area, but the window itself did not change: placed at 66.5% of its area and 15.5 signal pins per um2 above the bands (run P: 66.5% and 16.2), and in global routing the same hot spot as run P's (``top_congestion_c.png``, ``top_congestion_c.txt``):

==================  =====================  =====================
north strip window  run P, mean (> 90%)    run C, mean (> 90%)
==================  =====================  =====================
x 315 to 350 um     92.0% (1,370 bins)     91.2% (1,235 bins)
x 350 to 385 um     94.2% (1,750 bins)     94.2% (1,748 bins)
whole strip         64.4% (4,497 bins)     63.8% (4,104 bins)
==================  =====================  =====================

So the window's demand is set by what passes through it (the holdings' result buses from the east columns to the output stage and the count buses), more than by the register block's own cells.
The finishing stage's cell ECO reroutes the nets whose wires end short of their pins' access points, and on run PE that left the router with no violation in this window (``top_eco_cells.rst``), which is where run C's routing is judged next.
Earlier attempts at this window, each with its record: a lower placement density (trial L), soft blockage stripes over a quarter of the strip (trial M2 and run N), and the fence of trial S.
