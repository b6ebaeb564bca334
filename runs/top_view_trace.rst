Tile views against flat timing
==============================

The top times its eight tiles through the Liberty views that ``flow/top/tile_views.tcl`` writes from the tile's final database, one corner a session.
On run PE, sign-off read hold at FF (func) as -4.9 ps from these views, while flat timing of both netlists found -14.0 ps, with 99 of the 100 worst hold paths crossing a tile boundary.
We traced one boundary path arc by arc, found where the views part from flat timing, and changed the way the views are written.

Cause
-----

``write_timing_model`` gives each tile output a single clock-to-output arc, and it takes that arc from the latest arrival at the port.
The top then reads the same arc for its early (hold) paths.
The latest arrival is well above the earliest even without derates, because OpenSTA's late analysis takes the upper end of each ASAP7 pin's capacitance range (a BUFx12f input is 2.24 to 2.71 fF) and the early analysis the lower end.
On ``rs_seq[3]`` this spread is 14.7 ps at FF.
The same spread shows in the shared clock path, where the pessimism removal is 1.2 ps with every derate at 1.

Three smaller faults sat beside it.
The setup and hold margins of the tile's inputs are computed with the derates set aside, so the top saw none of the tile's own 5% on its clock tree and input paths (up to 17 ps on a margin at FF and 29 ps at SS).
The tile's clock port was timed with an ideal edge, while the top delivers 9.8 to 51.6 ps at FF and 15.5 to 58.8 ps at SS, which makes the launch inside the tile early (pessimistic for hold at the outputs, optimistic for setup).
The data inputs were timed behind the SDC's BUFx2 driving cell (a 10.6 ps edge at SS), while the top delivers up to 121 ps at FF and 176 ps at SS, so a tile input buffer that took 45 ps in flat timing took 28 ps in the view.

Path traced
-----------

The path runs from ``tiles[7].tile/survivors.result_seq[3]$_SDFF_PN0_`` through ``tiles[7].tile/rs_seq[3]`` into ``sequencer/holding[7].entries/capture_seq[3]$_DFF_P_/D``, hold at FF in func mode, with the top's 5% early and late derates on every cell and net (the view's arc is derated as one cell arc).
Times are arrivals in ps, derated.
The flat wire from the tap runs to the tile's first clock buffer, and its part up to the pin is taken from the view run, which reads the same top SPEF.

================================================================  =======  =======  ===========  ===========
segment                                                           derate   flat     view before  view after
================================================================  =======  =======  ===========  ===========
launch clock, ``clk`` port to ``clk_tile_tap_3/Y``                0.95     103.73   103.75       103.75
top wire to ``tiles[7].tile/clk`` (51.7 ps edge at the pin)       0.95     14.98    14.98        14.98
clock insertion inside the tile to the launching flop             0.95     183.82
flop clock to QN                                                  0.95     30.84
QN to the output buffer ``output376/Y``                           0.95     46.83
model arc ``clk`` to ``rs_seq[3]`` at 10.4 fF                     0.95              272.32       258.37
wire to the capture flop's D (flat includes the tile's own part)  0.95     8.17     7.40         7.40
data arrival                                                                388.37   398.46       384.51
capture clock at the flop's CLK                                   1.05     396.23   396.23       396.23
hold uncertainty                                                           8.00     8.00         8.00
clock reconvergence pessimism (``clk`` and ``clk_trunk_root``)             -3.35    -3.35        -3.35
library hold time                                                          0.71     0.67         0.67
slack                                                                      -13.22   -3.09        -17.04
================================================================  =======  =======  ===========  ===========

The view's arc stands for 261.50 ps of flat timing (pin to ``output376/Y``) and read 272.32 ps before the change.
Both analyses remove the same 3.35 ps of pessimism on the shared clock path, so the lumped model gets no extra credit there.
The 10.1 ps of optimism splits as follows:

======================================================================  ==========
part                                                                    ps
======================================================================  ==========
latest instead of earliest arrival in the arc (14.69 ps before derate)  +13.95
ideal clock edge at the tile port, 51.7 ps in the top                   -3.65
output arc against its load (by difference)                             +0.52
wire to D, which in flat timing includes the tile's 0.8 ps port wire    -0.77
library hold time (data edge 37.8 against 39.5 ps)                      +0.04
clock net load at the tap, and rounding                                 +0.04
total                                                                   +10.13
======================================================================  ==========

After the change the view reads this path 3.8 ps worse than flat timing, because its early arc starts from an ideal clock edge and ``tiles[7]`` sees 51.7 ps.
On ``tiles[3]``, whose pin sees a 9.8 ps edge, the worst flat hold path of the top (``combiner/count[3].data[88]$_DFF_P_/D``) reads -13.91 ps from the views against -13.97 ps flat.

Fix
---

``flow/top/tile_views.tcl`` now does the following around ``write_timing_model``:

1. It reads the tile SDC with ``set_driving_cell`` stubbed, because a driving cell's delay would be counted into the arcs and OpenSTA lets no later ``set_input_transition`` replace it.
2. It times every early path from an ideal edge at the tile pins and every late one from an edge at least as slow as run PE's top delivers (clock 55 ps at FF and 60 ps at SS and TT, data 125 ps at FF and 180 ps at SS and TT). The views have no transition axis, so a band is the only way to cover eight copies at once. The lower bound stays at zero because the tile alone turns an edge at its port into a slower one at its first buffer than flat timing does. With a 10 ps lower bound the early clock of ``tiles[3]`` came 1.5 ps late at FF, and the top's worst flat hold path read 1.35 ps optimistic.
3. After the model is written, it times the tile once more without derates and gives each output a second clock-to-output arc, lowered by the gap between the earliest and the latest arrival at that port and transition. The top derates both arcs itself. OpenSTA drops one of two timing groups that differ only in their tables, so the early arc carries ``sdf_cond : "early"``.
4. It moves each input's setup and hold margin by the change that the tile's derates make to the worst required time at that input.

The top's early paths now see the tile's fastest path and its early derate, and its late paths the slowest path and its late derate, as in flat timing.
The LEF is unchanged.
Integrating the change rewrites the views, and the top's tree stage follows their content, so ``make`` will run the top again from CTS.

Before and after
----------------

Each row compares the worst 100 boundary paths of the view-based run, keyed by the top endpoint for tile outputs and by the tile pin for tile inputs, with the worst flat path of the same key.
Run PE's top (``build/signoff/mld_top/layout/final.odb`` and sign-off's SPEF), func mode, the top SDC with propagated clocks.
A positive difference means the view is more optimistic than flat timing.

=======================  ===========================  ===========================  =================
check                    before: view - flat, ps      after: view - flat, ps       worst, view / flat
                         (max, mean, over 1 ps)       (max, mean, over 1 ps)       after, ps
=======================  ===========================  ===========================  =================
hold FF                  +13.69, +9.77, 100           +0.06, -3.92, 0              -17.04 / -13.97
setup SS                 +42.35, +20.28, 100          -8.66, -37.48, 0             32.40 / 19.54 (1)
setup FF                 +31.02, +11.02, 83           +0.16, -18.94, 0             386.19 / 382.42 (1)
hold SS                  +29.84, +22.72, 100          -1.04, -8.02, 0              -22.21 / -13.43
=======================  ===========================  ===========================  =================

Among the worst 100 output keys alone, the largest difference after the change is +0.89 ps (setup FF) and +0.23 ps (setup SS).

(1) The worst flat boundary setup path is ``scan_in[5]`` into ``tiles[5].tile/scan_in``, bounded by ``set_max_delay -ignore_clock_latency``, at 19.5 ps at SS.
The view reads 347.6 ps there, because the tile's clock insertion is part of the input's setup margin and the exception cannot remove it.
No Liberty view can carry that exception, and the path is only a bound on an idle scan chain in func mode, so flat timing remains its check.
The reverse case (tile ``scan_out`` into the top's ``scan_out`` ports) reads up to 363 ps pessimistic in the views.

The views are now pessimistic by up to 8 ps at FF and 13 ps at SS on hold at the outputs of tiles 4 to 7, whose clock pins see 50 to 59 ps edges from one tap, and by 19 to 47 ps on setup at SS at the tile inputs, because of the 180 ps data bound.
A sharper clock at those four pins, or repeaters on the slow data nets (176 ps at ``tiles[0].tile/fd_data[14]``), would let the bounds come down.

What was run
------------

Views were written into ``build/h_views/views`` by the flow's own ``run`` target with ``RUN_SCRIPT=flow/top/tile_views.tcl``, one corner a session, from ``build/mld_tile/results/asap7/mld_tile/base/6_final.odb``, as ``make top-views`` does (one thread).
Flat runs read both final netlists and sign-off's SPEFs as ``scripts/flat_timing.tcl`` does, and view runs read the top as sign-off does, both at FF and SS, with the scripts in ``runs/trials/view_trace_*``.
The flat runs reproduce ``build/flat_timing_pe`` (hold -13.97 ps at FF, -13.43 ps at SS) and the view run with the old views reproduces sign-off (hold -4.88 ps at FF).

Not run: sign-off with the new views, the typical corner (its view was written, with SS's bounds, and not compared), shift mode, and the top flow on the new views.
The transition bounds come from run PE's top and hold only as long as the top's edges stay within them; flat timing is the check on that.
