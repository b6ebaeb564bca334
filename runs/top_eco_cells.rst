Top cell ECO on the routed database
===================================

The finishing stage can now add cells to the routed top and route them without laying the other nets again.
``flow/top/eco_cells.tcl`` reads run PE's database after the threshold voltage ECO (``6_1_fill.odb``) with round 0's extraction and puts a BUFx2 (RVT) before each endpoint below 1 ps of hold at the fast corner that has 40 ps of setup room.
Where ``ECO_CELLS_CLOCK_SLEW_PS`` is given, it also puts a BUFx12f beside the far sinks of each clock leaf net over that edge.
Only the new cells are legalized, the fill is placed again, the nets whose pins changed lose their wires, and the router connects them in a session of its own while every other wire stays.
A second session extracts the result for its timing, as round 0 of the threshold voltage ECO does, because the extractor reorders the wires of the database that it reads.
In ``flow/top/top.mk`` the stage follows the threshold voltage ECO and runs only with ``ECO_CELLS=1``.

Cause of DRT-1231
-----------------

The hold buffer probe (``top_routing.rst``, last section) stopped at 70% of the router's first round with

::

    [ERROR DRT-1231] Pin sequencer/holding\[2\].entries/hold_data\[38\]$_DFF_P_/D does not have access point

on a net that it had not touched.
In a fresh session the router takes every net that already has wires as fixed in its first three rounds, but it still sweeps the whole die in each of them, with workers of 7 x 7 gcells (3.99 um) at offsets of 0, 2 and 5 gcells.
A worker connects a fixed net to the pins that the ends of its wires touch inside the worker's box, and it needs one access point of each such pin inside that box.
The first routing split wires on the edges of its own workers, and some split points lie on a pin.
The D pin above is one of them.
Its M2 wire ends at x = 414.960 um, on the edge of a first-round worker and 21 nm short of the pin's access point at x = 414.981 um, and a second piece of wire finishes the connection.
The worker west of that edge sees the pin from the end of the first piece, finds none of its access points in its box, and stops.
The split comes from the first routing and not from the ECO, so a fresh detailed route of the unchanged database would meet the same pin.

The stage now finds these nets before routing.
It decodes every routed net, keeps the segment ends that lie on a gcell line, and takes each one that lies on a pin of the same net whose preferred access point (stored in the database by the first routing) lies across that line.
Run PE has 41 such nets: the one above on a first-round edge, 15 on second-round edges and 25 on third-round edges.
Their wires go with those of the changed nets.
If the router still stops with DRT-1231, the recipe adds the named pins to a list, and the next attempt takes their nets' wires off too (``ECO_CELLS_ATTEMPTS``, three by default).

Run on run PE
-------------

The run used four threads, on a copy of run PE's database in its own work folder.
It chose the same 26 hold endpoints as the probe and split one clock leaf (``ECO_CELLS_CLOCK_SLEW_PS=110``).
The router's pin access found no pin without an access point, and the checks before routing found every new cell on a row site and no wire of another net inside one:

::

    eco cells: 27 new cells placed on row sites, 0 cells resized
    eco cells: 95 nets to route again: 54 changed, 41 split on a pin, 0 over a new cell, 0 named by the router
    #stdCellPinNoAp        = 0
    [INFO DRT-0199]   Number of violations = 363.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:50:14, elapsed time = 02:14:11, memory = 20391.28 (MB), peak = 22711.29 (MB)
    [INFO ANT-0002] Found 0 net violations.

The first attempt routed clean, so the DRT-1231 list stayed empty.
Pin access took 13 minutes, and the first two rounds about 50 minutes each, since they check the whole die.
The later rounds worked only around the markers and also removed the 56 violations that run PE's own routing had left.

Timing is from the flow's extraction at SS for setup and FF for hold, before (round 0's extraction with the threshold voltage swaps) and after (the extraction session of the stage).

.. list-table::
   :header-rows: 1

   * - check
     - run PE after the threshold voltage ECO
     - after the cell ECO
   * - router violations
     - 56 (30 EOL keep-out, 15 short, 6 end of line, 4 spacing, 1 cut spacing)
     - 0
   * - router's checker on the whole die (``drt::check_drc``)
     - 790, of them 19 shorts
     - 729, of them 4 shorts
   * - antenna violations
     - 0
     - 0
   * - setup WNS, TNS
     - -21.6 ps, -38.9 ps
     - -21.8 ps, -39.4 ps
   * - hold WNS
     - -6.4 ps, 26 endpoints below 1 ps
     - -5.8 ps, one endpoint below 1 ps
   * - hold of the 26 repaired endpoints
     - -6.36 to +0.80 ps
     - +7.52 to +32.60 ps, setup at least 217.7 ps
   * - slew misses (worst corner)
     - 45
     - 46
   * - cells added
     - 
     - 26 BUFx2 (RVT), 1 BUFx12f

The router's own checker, run alone on both databases, counts many more markers than the router reports (corner spacing and minimum width among them), but largely the same ones before and after: 724 are common, 66 are gone (the 15 shorts among them), and 5 are new, all at one point of ``registers/net26580`` (M2 at 356.46, 183.51 um), a net that kept its pins and that the later rounds routed again.
The 4 shorts left lie on M5 at tile pins and were there before.

The one hold miss left comes from the clock split.
The split moved two of the 12 sinks of ``clknet_1_0__leaf_combiner/sum/column_gate/gate_clone50_gclk`` to the new buffer, which took their edge from up to 116 ps to 14 ps at the worst corner.
The buffer stands at the far end of the leaf wire, though, where its input sees 132 ps, and it adds 60 ps where the wire had taken 35, so ``combiner/sum/column[290]$_DFF_P_`` is clocked 25 ps later and its scan input goes from +13.8 to -5.8 ps of hold.
The hold endpoints were chosen before the split and could not see this, so ``top.mk`` leaves the clock splits off.
The next endpoint at FF is ``feeder/lanes[215]$_DFF_P_/D`` at +0.24 ps.
A buffer at the driver's end of the long leaf wire, feeding only the far sinks, would suit such a net better than one at the far sinks.
The new slew miss (``sequencer/holding[3].entries/capture_data[46]$_DFF_P_/D``, 205.4 ps) is on the rerouted net of a repaired endpoint.

Not checked
-----------

The result was not taken through the final report, the GDS or a sign-off run, so sign-off's DRC, LVS and timing at TT were not judged.
The ``top.mk`` recipe was not run itself: its steps were run by hand with the same variables, at four threads where the recipe gives the flow's eight.
No attempt stopped, so the DRT-1231 retry did not run in the flow.
Its two parts were tried alone: the recipe's pattern takes the pin from the probe's log line, and the stage finds that pin's net in run PE's database and stops on a pin that does not exist.
``ECO_CELLS_DRY`` was not used.
A database whose nets were already routed once by this stage has not been through it again.

Run on run C: repeaters and sign-off's endpoints
------------------------------------------------

Run C left two kinds of miss that the stage did not reach.
Its setup paths ran over a 280 um wire whose repeater the global route had taken out, and its two hold misses at ports (``smp_data[189]`` in func, ``scan_in[0]`` in shift) were not among the endpoints of the flow's constraints, which time only the functional mode with the scan enable free.
The stage now has two more parts for these.
An endpoints step reads the routed top once for each mode with sign-off's own SDC, the scan enable's case analysis on the scan flops' SE pins, and lists the hold endpoints below the limit at the slow and fast corners.
With ``ECO_CELLS_REPEATERS=1`` the repair also puts BUFx12f repeaters, one every 120 um, on each wire of a setup path below 2 ps that takes at least 40 ps over at least 100 um.

The trial ran on a copy of run C's database after the threshold voltage ECO, at four threads, with a limit of 3 ps (``runs/trials/run_c_eco_trial.sh``).
The endpoints step found the same misses as sign-off, within 2 ps:

::

    eco func         slow setup    -66.7 ps  hold      1.6 ps
    eco cells: func hold endpoint feeder/lanes[189]$_DFF_P_/D 0.15
    eco shift        fast setup    709.2 ps  hold     -9.2 ps
    eco cells: shift hold endpoint tiles[0].tile/scan_in -2.15

Sourced with the case on the port, the shift mode had chosen no reference pin for ``clk`` (every gate's test enable held at 1 leaves every ``clk`` register untimed in OpenSTA) and read ``tiles[0].tile/scan_in`` at -320 ps.
The repair put 8 BUFx2 before hold endpoints and 3 repeaters on 3 wires.
It had planned two for the 280 um wire, but ``insert_buffer`` adds a number to the name that it is given, so the chain did not find the first repeater by name and the second was never inserted (11 new cells where the log below counts 12):

::

    eco cells: sequencer/_1458_/A gets 2 BUFx12f_ASAP7_75t_L on its 280 um wire from sequencer/wire28176/Y (134.6 ps)
    eco cells: sequencer/_1462_/A gets 1 BUFx12f_ASAP7_75t_L on its 120 um wire from sequencer/wire36968/Y (93.1 ps)
    eco cells: feeder/_2043_/B gets 1 BUFx12f_ASAP7_75t_L on its 163 um wire from feeder/wire30851/Y (47.2 ps)
    eco cells: 52 nets to route again: 22 changed, 30 split on a pin, 0 over a new cell, 0 named by the router

Timing is from the stage's extraction, in the flow's constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - after the VT ECO
     - after the cell ECO
   * - setup WNS, TNS at SS
     - -66.7 ps, -297.2 ps
     - -47.3 ps, -228.2 ps
   * - hold WNS at FF
     - -9.2 ps
     - +3.2 ps
   * - the OR tree's inputs ``sequencer/_1458_/A``, ``_1462_/A`` (setup)
     - below 2 ps
     - +101.8 ps, +85.1 ps
   * - ``feeder/_2043_/B`` (setup)
     - below 2 ps
     - -47.3 ps
   * - router violations
     - 142
     - 34
   * - slew misses (the stage's report)
     - 53
     - 51

The repeaters cleared the due flags' OR tree, but the third wire was not the limit of its own path, which is now the worst at -47.3 ps.
``feeder/lanes[189]`` came out at +66 ps of hold, far more than a BUFx2 gives, because the legalizer put the buffer away from the dense lane registers.
The router ended its eight rounds at 34 violations, all shorts and spacing in the north-strip window (x 359 to 363 um, y 178 to 181 um) between nets of the register block, the combiner and holding 6, where run C's own routing had left its 142.
In run C's stage the same window had gone to 0.
The counter of clock buffers counted the repeaters too (3), since both are BUFx12f, and now counts the clock splits by name.
A chain now finds each new buffer through the driver of its load's net.
A dry run of the finishing stage's steps on the same database (the endpoints of both modes, the four flat runs and the repair with ``ECO_CELLS_DRY=1``) placed all 31 planned cells on row sites: 27 hold buffers for 21 endpoints, among them 3 for ``feeder/lanes[189]`` (flat -25.7 ps at slow) and 3 for ``feeder/lanes[207]/SI`` (flat shift -19.6 ps at slow), and 4 repeaters.

Not checked: the result was not taken through the final report, the GDS or sign-off.
The slew misses on the matrix broadcast to tiles 0 and 4 are a different cause, which the next build's global route answers.

On this trial the finishing stage takes the repeaters by default and a hold limit of 3 ps, and also repairs flat timing's hold endpoints: four flat runs (both modes, both corners) on a netlist that the functional endpoints step writes, with the threshold voltage ECO's extraction and the final tile.
A repair endpoint gets a chain of up to three BUFx2, one for each 10 ps of its miss.
