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

Top hand-off views
------------------

The top's own Liberty views, which ``make handoff`` copies into the hand-off, are written by ``flow/top/top_views.tcl`` from run PE's final database and SPEF, one corner a session.
They had the same faults as the tile's.
The corrections now live in ``flow/scripts/timing_views.tcl``, which both view scripts source, and the tile's views come out of it exactly as before.
For the top they do the following:

1. The top SDC is read with ``set_driving_cell`` stubbed. It drives every data port from a BUFx2_ASAP7_75t_R, whose delay went into every input check of the old views.
2. Early paths start from an ideal edge at every port. Late paths start from the edge that the SDC's BUFx2 gives into run PE's port nets, rounded up to 5 ps (table below). These are the conditions that the top was signed off in, so a parent whose edges stay within them reads the top no faster than sign-off did. The SDC's 200 ps transition limit would cover any legal net, but the port budgets were set for a BUFx2 neighbour at the package edge, and the views keep that assumption.
3. Each output gets an early clock-to-output arc beside the late one, and each input check gets the change that the top's 5% derates make to the worst required time at that input.
4. ``scan_out[0]`` to ``[9]`` have no hold check (``set_false_path -hold``), so no early path ends there. Their early arcs are taken from the earliest arrival at the port.

===========  =========  =========  =========
port         FF, ps     TT, ps     SS, ps
===========  =========  =========  =========
``clk``      20.3 / 25  27.9 / 30  42.9 / 45
``reg_clk``  30.5 / 35  41.9 / 45  64.0 / 65
data inputs  7.6 / 10   10.1 / 15  15.2 / 20
===========  =========  =========  =========

Each cell gives the slowest BUFx2 edge under sign-off's SDC and the late bound of the views.

The top also showed a fault that the tile hardly has.
``write_timing_model`` tables a clock-to-output arc later than the top's own arrival at the same load where a BUFx2 drives the port.
At 5 fF, the SDC's load, the late arc of ``reg_ack`` (driven by ``output24849``) reads 175.24 ps at FF, while the latest arrival of the same session is 168.89 ps.
Over the 74 outputs the gap is 5.4 to 6.6 ps at FF, 7.2 to 9.3 ps at TT and 10.3 to 14.2 ps at SS, and the model is the same with the SDC's load set to zero.
An early arc lowered by the spread between earliest and latest arrival, as the tile's are, keeps that gap for hold.
The top's early arcs are therefore lowered until they read the earliest arrival at 5 fF (``correct_timing_view -at_port_load``).
With the same option the tile's early arcs at 10 fF would come down by up to 4.4 ps at FF (``scan_out``, and 3.7 ps at ``rs_data[35]``) and 4.8 ps at SS, 58 of 368 of them by more than 1 ps at FF.
The tile's views are left as they are until the flat comparison above is repeated with the option.

Clock-to-output arcs at 5 fF, rising output, nominal (the parent derates them).
The earliest arrivals are those of the top alone, with an ideal clock edge as in the views and with the SDC's BUFx2 at the clock port as in sign-off.

================  ======  ==========  ========  =========  ====================  ==================
output            corner  before, ps  late, ps  early, ps  earliest, ideal edge  earliest, sign-off
================  ======  ==========  ========  =========  ====================  ==================
``dec_data[5]``   FF      424.60      428.67    404.11     404.11                414.61
``reg_rdata[3]``  FF      192.70      198.06    180.71     180.71                196.42
``scan_out[0]``   FF      535.51      539.59    524.68     524.68                535.19
``dec_data[5]``   SS      710.14      720.46    668.42     668.42                693.21
``reg_rdata[3]``  SS      345.04      358.37    319.18     319.18                354.62
``scan_out[0]``   SS      907.94      918.29    886.40     886.40                911.20
================  ======  ==========  ========  =========  ====================  ==================

Input hold margins, in ps, with the part that the derates add.
The last column is the margin implied by the derated hold required time at the port, less the 8 ps hold uncertainty, from a separate session under the views' conditions.

======================  ======  ======  ======  ============  =======
input check             corner  before  after   from derates  implied
======================  ======  ======  ======  ============  =======
``smp_data[14]``, fall  FF      143.46  176.80  27.00         176.80
``smp_valid``, rise     FF      210.91  239.39  22.44         239.39
``reg_wdata[0]``, rise  FF      27.68   42.71   6.48          42.71
``smp_data[14]``, fall  SS      260.88  317.55  41.80         317.55
``smp_valid``, rise     SS      352.59  402.56  35.32         402.56
``reg_wdata[0]``, rise  SS      32.84   65.37   11.70         65.37
======================  ======  ======  ======  ============  =======

At all 148 output arcs and all three corners, the early arc reads the earliest arrival of the top alone within 0.01 ps.
It lies at least 10.5 ps (FF), 15.5 ps (TT) and 24.8 ps (SS) below the earliest arrival under sign-off's SDC, and at least 10.0, 14.7 and 23.5 ps below it with both derated.
The old single arc read 8.9 to 23.0 ps above the earliest arrival of the top alone at FF and 16.6 to 42.5 ps at SS.
The late arcs rise by 4.1 to 5.4 ps at FF and 10.3 to 13.4 ps at SS, and the late clock insertion by up to 7.6 and 16.1 ps, because of the late bound at the clock ports.
Every hold and setup margin of the 236 ``smp_*`` and ``reg_*`` inputs, rising and falling, equals the margin implied by its derated required time within 0.01 ps.
The old hold margins were 13.5 to 33.3 ps short of it at FF and 28.8 to 57.1 ps at SS, and the old setup margins 3.9 to 26.6 and 6.9 to 41.1 ps.
Of the change in hold margin, the derates give 5.7 to 27.0 ps at FF and 9.9 to 41.8 ps at SS, and the stubbed driving cell and the late clock edge the rest.
The LEF is unchanged.

The tile's views were written for all three corners from ``build/mld_tile/results/asap7/mld_tile/base/6_final.odb`` with the script before and after the move, at one thread, and ``cmp`` found them identical, LEF included.
The top's views were written for all three corners from run PE's final database and SPEF, with the tile views that run PE was built with, before and after the change, into ``build/h_topviews``.
Both went through the flow's ``run`` target as ``make top-views`` and ``make top-handoff-views`` do, at one thread.
The top's views written before the change are identical to those of the hand-off.
Separate sessions read run PE's top, once with its SDC as sign-off reads it and once under the views' conditions, and listed the earliest and latest arrival at every output and the required times at every input, with and without derates.

Not run: the hand-off itself (``make top-handoff-views`` and ``make handoff``), sign-off, and any parent that reads the new views.
The margins of ``scan_in[*]`` and ``rst_n``, which have only a ``set_max_delay`` bound, were moved by the same rule and not compared with an implied margin.
The sessions warn that ``clk`` and ``reg_clk`` have no common period (STA-1010), for the crossing paths that the SDC bounds with ``set_max_delay``.
The edge bounds hold only as long as the SDC keeps its BUFx2 neighbours.
