Top-level run history
=====================

The top was built in passes on a frozen RTL, and each pass was judged by its runs.
The run table (Runs) lists every run that decided something, and the records Top placement, Top clock tree and Top global routing give the detail.
This page keeps what the README used to carry: the RTL changes since the freeze, the figures of earlier runs, and what the runs have left open.
Its figures run up to run PE, run P's routed top finished by the threshold voltage ECO; the records of runs C to G carry the later builds.

RTL freeze
----------

The RTL was frozen at commit ``18c0c5c`` (the sequencer's picks chained per column and the combiner's halves by column).
From there an RTL change needs a reason from a report, a review finding or a failing test, and it is recorded with that reason.
Function and outlines stayed the same through every change below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - commit
     - reason
     - change
     - bench and mutants on the new RTL
   * - ``554a37d``
     - the top's first whole sign-off run (run B): setup -247.6 ps at SS in the combiner's final sum and -85.7 ps in the sequencer's pick
     - the combiner adds its two halves in a stage of their own, split at bit 9, and forms the absolute value in the next, so a dump takes two cycles longer out of about 100 cycles of margin; each result holding entry compares its number with the due number a cycle early, so the output stage's load only selects between two registered results
     - bench 16 of 16, top's mutant draw 26 of 30 and 17 of 20, coverage passes
   * - ``453efb7``
     - run G, placed and with its tree built: setup -103.5 ps at SS on eight endpoints, all the holdings' due flops
     - each entry keeps both compares in flops, each holding forms both picks, and the output stage chooses between them by a flop that says whether it loaded in the cycle before
     - bench 16 of 16 (latency again 148 cycles), 26 of 30 and 17 of 20, coverage passes
   * - ``e4da238``
     - run H: setup -222.2 ps after global routing on the combiner's partial sums
     - each column adds its two tiles' counts in a stage of its own next to its band, and each half adds its two columns in the next, so a dump takes one more cycle
     - bench 16 of 16 (latency 148 cycles), 27 of 30 and 16 of 20, coverage passes
   * - this change
     - the north-strip window report (``runs/top_window_report.txt``): the register block's read selection, 1,248 cells of a priority chain over all 72 coefficient words with a sign extension per word, sat in the window where detailed routing left all its markers, and a placement fence for the block only moved the hot spot one window west (``runs/top_placement.rst``)
     - each row of six shadows and six master words selects its own field by one-hot AND-OR, and the addressed field is sign-extended once after the OR; Yosys proves the module equivalent (911 of 911 points), with 2,314 generic gates instead of 3,478 and 86 multiplexers instead of 2,358
     - bench 16 of 16, 27 of 30 and 16 of 20, coverage passes
   * - ``3b2d079``
     - run G's whole sign-off run (the second run G, run F's routed top finished again): setup -33.6 ps at SS from the sequencer's ``advanced`` flag into ``load_seq``, through the reduction of the sixteen due flags, which synthesis had built with ``advanced`` at its leaves across the strip
     - the two reductions (``any_stay``, ``any_advance``) are kept nets, and ``load`` chooses between them by ``advanced``; synthesis now brings ``advanced`` in at the reduction's last OR
     - bench 16 of 16 (latency 148 cycles), 27 of 30 and 17 of 20, coverage passes (run U's whole sign-off run)

In run G the due flops' next value still waited for the output stage's load, which is the OR over all sixteen entries, and the entries of columns 0 and 3 sit at the ends of the strip, so that path crossed the strip twice in one cycle.
In run H each half added four 17-bit counts from two column bands about 390 um apart in one cycle, 17 levels of logic and the wire.
The bench and mutant figures are from ``signoff run signoff/mld_top.toml --only lock,design,bench`` and ``--only mutants,coverage`` on each RTL.
The new survivor of ``e4da238`` is the feeder staging's state gate with its reset term stuck on, whose idle cycles only reload the same state (see the sign-off pending list).

The top is built from the RTL of ``3b2d079`` and the tile from the synthesis of ``0342696``, since no tile file has changed after it.
The outlines at the freeze are now locked goals:

=============  =======================  ==============
level          outline                  die area
=============  =======================  ==============
``mld_tile``   134.784 x 66.960 um      9,025.1 um2
``mld_top``    561.600 x 189.000 um     106,142.4 um2
=============  =======================  ==============

Figures of earlier runs
-----------------------

These figures stood in the README's table of results until run PE's replaced them:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - figure
     - measured
     - run
   * - top's own cells
     - 33,270 logic cells (35,250 with buffers), 40,230 placed, against an estimate of 14,000 and sign-off's plan of 28,000 that allowed 42,000
     - run B, ``signoff --only size`` at commit ``40457ef``
   * - top setup after the tree, SS
     - -19.4 ps on 2 endpoints (the feeder's input gate enable), under the flow's constraints
     - run I
   * - top global route
     - no overflow, 796,783 um; after its repair setup -4.8 ps and hold -15.7 ps under the flow's constraints
     - run I
   * - top detailed route
     - 84 violations after nine rounds (run I2: 48); run B, on the old grid, had 0 after six
     - runs I, I2 and B
   * - top power at the workload
     - 110.7 mW (sign-off, typical)
     - run I

Supply grid, IR and DRC
-----------------------

Against the first whole run (RTL of ``18c0c5c``), run I's whole run removed the supply stacks' 51,433 DRC markers and their LVS short and improved setup from -247.6 to -48.2 ps.
Its VSS drop rose from 12.2% to 20.7%, though, which we traced to the four VSS rails along the tiles' halo edges that the M3 straps stopped short of.
The grid of ``92bf068`` cuts its straps back less at the tiles and gives the channel's M5 VSS straps full stacks to M8, and run I2's whole run (run I's placement with that grid) passes IR at 1.57%.
Run I2 was routed with a second electrical repair at global routing, since taken out, which is why its setup (-72.6 ps) is worse than run I's.

Runs I2 and P had 260 DRC markers on the tile grid's VIA45 landings over the SRAM's M4 power pins: each landing was 0.096 um tall, an even multiple of M4's minimum width, and since the kit's SRAM has an abstract and an empty GDS cell, each landing stood alone.
The tile grid now puts one VIA45 on each landing (``flow/tile/pdn.tcl``, ``331cb86``), and the rebuilt tile is otherwise the same layout: identical netlist, SPEF and timing views, and a DEF that differs only in those vias (Tile clock tree, routing and first sign-off).
In the top's GDS with the rebuilt tile merged (run PE's whole run, 217 of 1,083 windows) the 260 markers are gone, and 4 M4.S.2 markers remain, all in the north-strip window where detailed routing left its violations.
The tile's own DRC sample of 36 windows misses the SRAM, which is why its whole run passed before the fix.
The tile's static drop in its whole run on ``331cb86`` is 0.67% (VSS, worst at the SRAM) against 0.57% before the single vias, still inside its 1% share.

Timing before routing
---------------------

Run I (RTL of ``e4da238``, flow of ``df3f202``) cleared the combiner's partial sums: -1.2 ps placed, -19.4 ps after the tree, -4.8 ps after global routing.
Restitching the chains by gate clone cut the hold repair at global routing from 43 to 23 minutes.
Its hold misses after global routing (-15.7 ps) sit on the holdings' due flops: the tree builder gives the gate pins and the ungated flops separate trees that share about 80 of 700 ps, and the 5% derates act on the rest.
A trial with the ungated flops behind branch buffers (run K) built one tree and halved the hold buffers, but lost 70 ps of setup after global routing, and was not taken.

A hold margin of 20 ps before routing (run Q, on run P's placement) put 8,980 hold buffers in at the tree (1,384 at 10 ps) and left global routing at -66.0 ps setup and -50.5 ps hold, against run P's -11.9 and -3.1 ps, so the margin stays at 10 ps (Top global routing).

Global placement of the top on the RTL of ``554a37d`` diverged (GPL-0307) in the column bands in all four tries: with the stock step bound, with a bound of 1.04 with and without timing-driven placement, and with 1.02.
The bands' count registers are now placed by ``flow/top/pre_global_place.tcl`` and held until global placement is done.

Clock tree
----------

The tree builder gives the top's 325 ungated flops a tree of their own across both strips, and its long-wire repair then adds buffers branch by branch.
Run N's tree put two ungated flops of the feeder 285 ps apart at SS, and run I's due flops sat 125 ps behind the holding branch that launches into them at FF, which is where the hold repairs stop.
Run O built the tree again on run N's placement with ``CTS_BUF_DISTANCE`` of 60 um: the long-wire repair still found the same 10 long wires (an average sink wire of 228 um against 247 um), setup after the tree was -54.2 ps and its hold repair stopped at -60.1 ps, so the setting was taken out again.

The tree's root sits in the channel between the tile rows, and its two branches cross the tile rows on 70 um wires, to the feeder's ungated flops in the south strip and to the sequencer's, combiner's and register block's in the north.
Giving each strip's ungated flops a root of their own on the trunk, next to that strip's gates, is the next thing to try.
Run K's branch buffers per column, which left one tree above the gates and buffers, lost setup at global routing, so such roots must sit on the trunk's balanced part.
Run PE's setup misses start on this tree too: the holdings' ``due_stay`` flops launch late (630 ps at SS) into the sequencer's output gate enable.

The north-strip window
----------------------

Run I's router leaves its last violations where global placement packed the register block and the combiner to 50% cell area and 11.2 signal pins per um2 (x 345 to 380 um at the top of the north strip, against 32% to 39% and 7.5 to 9.5 elsewhere in the strip).
A placement density target of 0.45 instead of 0.55 (trial run L) lowered the densest placed window from 43.9% to 38.6% and its pins from 10.5 to 8.8 per um2, but stretched the sequencer's gate enables (-81.0 ps after the tree, -123.6 ps during the global route's repair), so it is not in the flow.
Soft placement blockage stripes over a quarter of the strip under the register port's pins (trial M2, ``runs/trials/top_relief_stripes.diff``) lowered the densest placed window to 41.9% and 9.4 pins per um2 at -1.4 ps placed, and went into the flow with ``92bf068``.
Run N, with them, placed at +0.6 ps, but its tree's hold repair stopped at -74.2 ps and its global route's setup repair ended at -85.4 ps on a clone of the sequencer's output gate enable, while run I's placement with the same grid (run I2) came through the tree and global routing at +0.2 ps setup and +10.0 ps hold.
The stripes are therefore out of the flow again (the diff keeps them), and the window stays open: run PE's 56 router violations, 11 shorts and 4 DRC markers all lie in it.

Slews
-----

Run I's global route ended with 15 pins over 200 ps at SS although the flow's electrical repair ran before its timing repair, and the routed layout had 188.
A second electrical repair at the end of global routing, 30% under the limit, was tried as a stage (``80d7532``) and taken out again (``1eeae61``).
On run I's placement (run I2) it moved setup from +0.2 to -33.5 ps and hold from +10.0 to -5.4 ps, and the nets it repaired came back over 200 ps (up to 307 ps) after their incremental routes.
The TT and FF misses of run I were the nine leaf buffers on one clock net, which a bigger driver does not help because the wire sets the slew, so that net needs a buffer of its own.

Repair after routing
--------------------

Repairs that add or move cells after routing have not worked on the full top.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - repair
     - outcome
   * - ECO on run I's final database with incremental routing
     - 265 router violations left
   * - separate session that called the router again (run I2)
     - every net laid once more over the old wires, two million violations
   * - repair in the router's own session (``flow/top/post_detail_route.tcl``, ``9c5db96``)
     - -9.3 ps setup and +10.1 ps hold on run I2's estimates, but on run P it stopped the tool with a segmentation fault in the router's pin access, so its hook is unset
   * - 26 hold buffers on run PE, routed by the metal-only ECO steps in a fresh session
     - stopped in the router's first round with DRT-1231 (a pin without access point), after the router had taken on every net

The finishing stage therefore repairs by threshold voltage swaps only (``flow/top/eco_vt.tcl``, ``40fa8c2``), which keep every cell's outline and pin shapes and so every wire.
It extracts in a session of its own, then works in rounds of one session each that time the last round's database, choose slew, setup and hold swaps with room in the other check, and write them.
On run P it made 494 swaps in four rounds and took sign-off's setup from -53.6 to -21.6 ps, its TNS from -1,195 to -39 ps, and its SS slew misses from 228 to 45 (run PE).

Inside one session the tool cannot time a swap: 80 swaps read as -799.9 ps in the session against -28.1 ps from a fresh extraction, and reading the parasitics again stopped the tool.
That is also why the earlier swap script on the first routed top was dropped.
The extraction also reorders the routed wires, so the session that extracts writes no database (a first try that did lost ten short M2 pieces on their way to the GDS, found by sign-off's LVS).
What is left needs cells added: hold buffers on tile outputs and ports, and a buffer beside the far sinks of the slow clock nets.

Reproducibility
---------------

Run I's floorplan stitched its first chains with the scan order of ``e4da238``, before the grouping by clock gate of ``df3f202``, and everything after it used ``df3f202``.
A rebuild from the committed files therefore gives a layout of the same kind, not the same layout.

``make signoff`` has not been run from a clean checkout.
The tile was rebuilt from the committed files by ``make tile-final`` and passes its whole run.
The top's synthesis and floorplan were rebuilt by make from the committed files once (set off by the power target, whose inputs reach back to the top's flow when its stage stamps are missing, and stopped during placement), and both came out byte for byte as run I's, from which run P was built.

Power
-----

The power ratios on run PE's final netlists (idle 10.3%, half rate 54.2%, the same as on run I's) pass their limits of 15% and 55% but not the plan's budgets of 8% and 54%, which the report shows.
On the placed top with ideal clocks they were 7.0% and 52.6%.
The power check has taken the activity of the 271 clock gate clones from their original gates since ``833aef9``, and before that it refused the final netlist.

The power figures take the top's own logic from register activity with propagated logic activity, which overstates it: 29.4 mW at full load on run PE's final netlist with its built tree (17% of the standard-cell total, the same on run I's), and 21 mW on the placed top.
The tiles are replayed at gate level and agree with sign-off's standard-cell figure within 0.6% over the same run.

Verification
------------

The first routed tile came from a synthesis that did not match the committed RTL, failed equivalence and the final-netlist bench, and was rebuilt (Tile clock tree, routing and first sign-off).
Six of the tile's control mutants survive its own draw and four survive the top's, and the sign-off pending list gives for each why no legal input reaches it or why only power changes.
The bench cannot provoke ``STATUS.BANK_LATE``, and it does not predict which blocks drop under overrun (it checks an in-order subsequence).

Size and survivors
------------------

Both levels are over the requirements' cell estimates.
The tile has 28,325 logic cells against 27,000 even at one survivor, and the top's own logic 35,901 against 14,000 (run PE), of which the feeder's eight staging banks and their read multiplexers take 16,376 (Homespun-MLD integration notes, section Cell counts).
The top's plan is now 35,000 cells as synthesized with a ceiling of 70,000, and sign-off's size check reads that ceiling as its plan, so it allows 105,000.

The requirements plan two survivors per block and accept 1 to 4 after trial synthesis.
The count nearest the planned 27,000 cells was one, so the design is built with one, and two survivors remain a change of one package parameter.

Tile pins next to a band
------------------------

Tile pins on the last M5 track of a band period sit one pitch from the next band's blockage.
The router cleared the spacing markers, and the pin script now leaves that track free (``flow/scripts/m5_bands.tcl``, ``821a587``).
The tile that run PE and the hand-off use predates the change and has 43 of its 290 pins on that track, and moving them changes the tile's abstract, so it waits for the next tile rebuild and a top build on it.

Run C, the closing build
------------------------

Run C is the first top built end to end by ``make`` in a clean clone (``top_run_c.rst``), on the corrected tile views, the free-running clock gates and the register block's read selection by row.
Against run PE it cleared routing, LVS and DRC (the cell ECO's reroute of 38 nets took the router from 142 violations to 0), brought hold to -1.7 ps in func and -4.0 ps in shift on two port paths (from -4.9 and -7.0 ps), and took flat timing's hold across the tile boundary from -14.0 ps to +21.0 ps at the fast corner.
It lost setup (-67.0 ps against -21.6 ps) and slew (53 pins at SS against 45): the global route's setup repair removed repeaters from long wires, among them the due flag's 280 um wire, which its estimate read at 94 ps against 135 ps extracted, and the matrix broadcast's net to tiles 0 and 4.

Run D, run C's fixes
--------------------

Run D rebuilt the top in run C's clone with the global route's buffer removal off, clock gate clones grouped by strip, and a cell ECO that takes sign-off's own hold endpoints of both modes and flat timing's, chains hold buffers by the size of the miss and puts repeaters on long setup wires (``top_run_d.rst``).
Sign-off's slack, clocks and electrical checks meet hold (+2.4 ps at FF) and clock pin slew (45.9 ps at TT), and flat timing meets hold in both modes.
Setup is -42.8 ps at SS on 5 endpoints (the combiner's final sum and the output gate's enable), which met at the global route and lost about 77 ps to routing, and 7 pins miss their slew at SS.
Its whole sign-off run (``top_signoff_d.txt``) ended SIGNOFF OPEN with 27 checks passed, routing, LVS and DRC among them, and only slack and electrical open on their pending rows.

Run E, the clock ECO
--------------------

Run D's setup misses all launched on one branch of the north strip that reached its flops 77 to 88 ps after the mean of the top's flops: the tree builder had padded it with its delay stages before the tree step's long-wire repair put two buffers on it, and the gate balance only delays early gates (``top_eco_clock.rst``).
Taking such stages out at the tree (trial T) lost setup and hold at the global route, because the gates below a removed stage are clocked earlier too.
The finishing stage now starts with a clock ECO that takes out only stages on the launch side of a failing setup path, keeps every flop below at or after the mean, and checks the setup captured below, gate enables included.
Run E made that finishing stage again from run D's routed database (``top_run_e.rst``): setup -26.9 ps at SS on 2 endpoints (the output gate's enable from holding 4's due flag), hold +2.4 ps at FF, and 1 slew miss, the partial-sum wire into ``partial[150]``, whose slew repeater the ECO's setup rule left out.

Register port after a compute reset
-----------------------------------

A read held after its acknowledge while ``rst_n`` fell could leave the clk side's acknowledge level up while the reset held ``reg_ack`` low.
The register side forwarded the next request at once, and when the synchronized compute-ready flag returned before the synchronized acknowledge had fallen, the old acknowledge answered the new request with the old read data (a read of ``TILE_EN`` returned ``IDLE_GAP``'s 0x10), or raised ``reg_ack`` with no request up.
The register side now forwards a new request only while the synchronized acknowledge is low, and raises ``reg_ack`` only while the forwarded request and ``reg_req`` are both high; once up, ``reg_ack`` falls with the synchronized acknowledge as before, so the round trip and the handshake's timing are unchanged (``7a22f17``).

The bench's ``reset_compute`` run now also holds a read of ``IDLE_GAP`` through a minimum compute reset, drops it at each ``reg_clk`` edge of the reset's hold and up to four edges after the acknowledge returns, reads ``TILE_EN`` as soon as ``reg_ack`` is low, and watches that ``reg_ack`` never rises with no request up.
On the register side from before the mend it fails at drops 3 to 5 with six errors (``TILE_EN`` read back as 0x10 at drop 4, ``reg_ack`` up with no request at drops 3, 4 and 5); on the mended RTL it passes.
``signoff run signoff/mld_top.toml --only lock,design,bench,mutants,coverage`` on the mended RTL: bench 16 of 16, coverage 100% with the listed exclusions, mutants 27 of 30 and 17 of 20 in control.
The change is in the top's RTL only, so the tile's layout stands, and the top was rebuilt from synthesis with it (run F).
