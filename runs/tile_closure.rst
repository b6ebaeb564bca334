Tile clock tree, routing and first sign-off
===========================================

The tile went from its placed database through the clock tree, global and detailed routing, fill and GDS, all at eight threads.
The tree stage reads the constraints again with the tree built, frees ``scan_en`` for the rest of the flow, upsizes the SRAM's two port gates to ICGx4 and repairs at both corners with a hold margin of 5 ps on top of the constraints' 8 ps.

Two changes came out of the first tree run.
A hold margin of 15 ps cost 4,104 hold buffers, most of them on scan shift paths, and 5 ps cost 1,216.
The SRAM's port gates drove its clock pins at 320 ps of slew at global route, against a limit of 200 ps, because a single-drive gate sat in front of a long wire.
The scan enable's tree had slews up to 231 ps at global route, because the flow held ``scan_en`` at 0 by case analysis and never repaired it.

==================================  ============  ==============  ============
figure                              hold 15 ps    hold 5 ps,      final flow
                                                  scan_en held
==================================  ============  ==============  ============
hold buffers after the tree         4,104         1,216           1,216
setup WNS after the tree (SS, ps)   not kept      +4.0            +4.0
slew misses at global route         not run       27              0
setup / hold WNS at global route    not run       +0.4 / +5.0     +6.1 / +5.0
global route overflow               not run       0               0
==================================  ============  ==============  ============

The first column is the earlier tree run whose log was kept only for its hold repair.

Detailed routing of the first routed tile took 73 minutes to reach 0 violations; four M5 spacing markers between south-edge pins and the reserved band next to them held on for 25 rounds before the router cleared them.
Pins on the last track before a band (slot 23 of 24) sit one pitch from the band's blockage, and the pin script should leave that track free.

The first whole sign-off run (``signoff run signoff/mld_tile.toml``, 31 minutes at four threads) failed, and the cause was not in the layout flow.
The synthesized netlist had been written again from the current RTL, whose only changes were in assertion code, while the routed database came from an earlier synthesis.
Equivalence found 32 registers whose next state differs from the RTL (``cancelled[32..47]`` and ``error_negative``, ``error_nonzero`` bits 16 to 23, wires 4 and 5 of the cancellation), and the bench failed on the final netlist with decision errors from the first block on.
So the earlier synthesis did not match the committed RTL, and the tile was rebuilt from synthesis with the same scripts.

Everything that does not depend on the netlist's function passed on that first layout:

===========  =============================================
check        result
===========  =============================================
slack        36 of 36, both modes, slow and fast
clocks       10 of 10
electrical   19 of 19
routing      6 of 6 (0 router violations, no opens or shorts)
drc          3 of 3
lvs          7 of 7 (metal traced to cell pins, no device deck)
grid         7 of 7
coverage     3 of 3 (with the exclusions in the sign-off file)
===========  =============================================

The tile's own mutant draw caught 13 of 20 in control logic (bar 70%), five of the survivors in the slot's next entry, which no legal input fills.

Rebuilt tile
------------

The tile was rebuilt from the synthesis of commit ``0342696`` with the same scripts (``make tile-final``) and routed to 0 violations in 70 minutes, again held up by the same pin-and-band spacing markers.
Its whole sign-off run (``signoff run signoff/mld_tile.toml --record``, 19 minutes at eight threads, RTL of commit ``60421ac``) passed 25 checks and failed two, which now stand in ``signoff/pending``, so the run ends open:

================================  ==================  ============================
figure                            limit               rebuilt tile
================================  ==================  ============================
setup slack, func, SS / TT / FF   met                 +18.7 / +161.9 / +211.4 ps
hold slack, func, FF / TT / SS    met                 +1.8 / +8.0 / +16.7 ps
setup slack, shift, SS            met                 +4,679 ps
clock latency (mean), skew        as the plan         380 ps, 69 ps
clock slew at typical             60 ps               25.5 ps
port skew, func SS                44.4 ps             47.3 ps, 2 of 287 (miss)
IR drop, stack-point feed         1%                  0.57% (4.0 mV)
power at the workload (typical)   none                12.2 mW
placed cells, utilization         54,000 cells        32,555, 59.3% (sign-off's)
router violations, DRC, LVS       none                0, pass, pass
equivalence, RTL check            pass                pass, pass
bench on the final netlist        all runs            pass (gatesim)
mutants, tile's draw              14 of 20 control    13 of 20 (miss)
coverage                          90%                 pass
================================  ==================  ============================

The project's own checks on the final netlist: the scan shift returns its pattern after 4,664 flops, and no tile output is unknown after the minimum reset (``make scan-shift-tile reset-x-tile``, both PASS; the self-test fails on its three damaged copies).
The level figures (``make level-metrics``) give 58.0% utilization by the specification's formula, 99.87% of flops behind a clock gate, 0.39% SLVT cells, and flop clock arrivals of 391 to 457 ps at SS including the port's driving cell.
The tile's power at the workload is under 30% of what the project's power script estimated from the placed netlists (42.8 mW a tile), which confirms that the script's propagated logic activity is far too high.

The run's verdict lines, with the two rows in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   19 of 19 items passed, 150 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  corners      11 of 11 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  macros       7 of 7 items passed, 252 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  bench        14 of 14 items passed, 586 s
   PASS  crossings    2 of 2 items passed, 609 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  coverage     7 of 7 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 867 s
   OPEN  clocks       9 of 10 items passed, 867 s
   PASS  constrained  19 of 19 items passed, 868 s
   PASS  sdc          20 of 20 items passed, 868 s
   PASS  gatesim      22 of 22 items passed, 960 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  power        3 of 3 items passed, 1009 s
   OPEN  mutants      1 of 2 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1128 s
   SIGNOFF OPEN mld_tile (not signed off): 25 passed; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port skew ECO
-------------

The port skew miss came from the tile's ungated branch, which clocks only six registers (``fd_valid_q``, ``mx_valid_q``, ``rst_n_q`` and the phase counter).
The tree builder balances that branch with a chain of 20 delay buffers (BUFx12f, about 15 ps each at SS), and it landed at 427 ps against a mean of 380 ps over the port registers.
Removing a buffer would have needed an incremental detailed route, so the final stage instead swaps the six buffers nearest the registers to the SLVT cell of the same footprint (``flow/tile/eco.tcl``, run before the final reports).
Placement and routing are untouched, and the tile abstract's LEF is unchanged byte for byte.
A trial in sta on the routed database gave about 2.1 ps less per buffer at SS and FF, and the worst hold slack from these registers at FF went from 12.6 to 10.4 ps with four swaps.

The whole run after the ECO (``signoff run signoff/mld_tile.toml``, 27 minutes at four threads) gives:

===============================  ==================  ==================
figure                           before              after
===============================  ==================  ==================
port skew, func SS               47.3 ps (miss)      33.9 ps
port skew, func TT / FF          not kept            30.2 / 29.0 ps
clock skew (sign-off's)          69 ps               58.5 ps
setup slack, func SS             +18.7 ps            +22.0 ps
hold slack, func FF              +1.8 ps             +1.8 ps
power at the workload            12.2 mW             12.2 mW
===============================  ==================  ==================

That run still ended FAIL, because the pending row for the port skew had nothing left to cover, and the row was then removed.

After the port skew ECO, the removal of that row, and the bench's two new directed runs (``reset_compute`` with a loaded post-cursor left behind by the reset, and ``long_epoch``), the next whole run (``signoff run signoff/mld_tile.toml --record``, 25 minutes at four threads, commit ``7fadda0`` with the ECO of ``3ac9c56``) passed every check.
The tile's control mutant draw catches 14 of 20, and ``runs/signoff.csv`` holds that run's figures.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  slack        36 of 36 items passed, 269 s
   PASS  corners      11 of 11 items passed, 269 s
   PASS  macros       7 of 7 items passed, 383 s
   PASS  routing      6 of 6 items passed, 745 s
   PASS  exceptions   3 of 3 items passed, 777 s
   PASS  clocks       10 of 10 items passed, 778 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  sdc          20 of 20 items passed, 778 s
   PASS  coverage     7 of 7 items passed, 1073 s
   PASS  crossings    2 of 2 items passed, 1104 s
   PASS  rtl          6 of 6 items passed, 1117 s
   PASS  bench        15 of 15 items passed, 1124 s
   PASS  power        3 of 3 items passed, 1200 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 1611 s
   PASS  gatesim      24 of 24 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 1777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mld_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Rebuild on a new machine
------------------------

The build folder was lost with the machine, so the tile was built again from the committed files (``make tile-final`` at eight threads, commit ``453efb7``, whose tile inputs are unchanged since ``7fadda0``).
Synthesis to final took 94 minutes, detailed routing again ending at 0 violations.
The whole run on the rebuilt tile (``signoff run signoff/mld_tile.toml -j 4``, 37 minutes) passes, and its figures lie within the record's bounds of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... setup_slack_ns=0.022029 hold_slack_ns=0.001781 timed_endpoints=19206 ...
   SIGNOFF PASS mld_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The setup and hold slacks are the same as the recorded run's to the tenth of a picosecond, so the flow repeats at a fixed thread count.

SRAM supply landings
--------------------

The top's DRC finds M4.W.3 markers on the tile grid's VIA45 landings over the SRAM's M4 supply pins.
pdngen widens the M4 of its cut arrays to the whole overlap with the pin, 0.120 x 0.096 um, and since the kit's SRAM has an empty GDS cell, that piece stands alone as four times the M4 width.
The tile's whole run did not flag them because its DRC sample of 36 windows missed the SRAM.

A trial change to ``flow/tile/pdn.tcl`` (now in the flow, see the next section) limits the SRAM grid's connect to one cut per landing, so pdngen places the plain VIA45, whose M4 is 0.046 x 0.024 um.
On a tile floorplan built with it (synthesis and floorplan at four threads, from the committed files plus the change), every one of the 176 landings moved to the single via at the same place, and nothing else in the supply shapes, pins, obstructions or placement changed.
The kit's deck, run in KLayout on the streamed floorplan (flattened), gave:

.. list-table::
   :header-rows: 1

   * - area and layers
     - rule
     - before
     - after
   * - SRAM window (x 0 to 11, y 14 to 50 um), all layers
     - M4.W.3
     - 352
     - 0
   * - same window
     - V4.M5.AUX.2 (one per cut, under every M5 strap)
     - 376
     - 200
   * - same window
     - every other rule
     - same counts
     - same counts
   * - whole tile, M3 to M5
     - M4.W.3
     - 352
     - 0

The tile's abstract written from both floorplans is identical, because its M1 to M4 obstruction covers the whole tile and its M5 pins did not move.
The SRAM supply then has 88 cuts a net instead of 176 (about 0.13 ohm against 0.07 ohm), which matters little at the SRAM's 0.18 mA of leakage, but sign-off's power gives the macro no current, so its IR check will not see it.
A whole-tile DRC with all layers was not run, and the change needs a tile rebuild and then a top rebuild, so it was kept as a trial at first.

Tile with one VIA45 per SRAM landing
------------------------------------

The SRAM grid's connect in ``flow/tile/pdn.tcl`` now limits each landing to one cut (``-max_rows 1 -max_columns 1``), as in the trial above, and the tile was rebuilt by ``make tile-final`` from the same synthesis at eight threads (floorplan to GDS in 70 minutes, 65 of them in detailed routing, which ended at 0 violations).
The rebuild placed and routed the tile exactly as before: its final netlist and its SPEF (past the header's date) are identical, its final DEF differs only in the SRAM landings (one via definition fewer, and the 88 landing vias of each supply net), and the top's tile views written from it (LEF and the three Liberty views, one corner a session) are byte for byte the ones the top was built on.
So the top's clock tree, routing and everything before them stand unchanged, and only the top's finishing stage, which merges the tile's GDS, runs again.

Its whole sign-off run (``signoff run signoff/mld_tile.toml -j 4 --record``, 31 minutes) ends SIGNOFF PASS with 27 checks passed, and the record's 20 figures are unchanged (``runs/signoff.csv``).

Rebuild with pins off the bands' last track
-------------------------------------------

The pin script now leaves the last M5 track of each band period free, one pitch from the next band's blockage, and the scan restitch keeps a shared buffer where it was.
``make tile-final`` rebuilt the tile from these in a clean clone whose build folder started empty (commit ``69e5c2e``).
Its first whole run failed hold by 1.8 ps at FF on one path, the scan input into the chain's first flop (``error.error_negative[12]``), through the port buffer and one hold buffer:

.. code-block:: text

   fail hold/func/FF: -0.001758 ns (at least 0), scan_in to error.error_negative[12]$_DFF_P_/SI; 1 of 9419 endpoints miss

The finishing ECO (``flow/tile/eco.tcl``) now moves the LVT buffers on that path to RVT and that flop's leaf clock buffer to SLVT, all of the same footprint, so only the finishing stage ran again.
The path then read +3.7 ps on sign-off's extraction, and the whole run (``--record``, ``tile_signoff_close.txt``) passes, 28 checks:

==================  ===========  ========================
figure              ``331cb86``  ``69e5c2e`` (clean clone)
==================  ===========  ========================
setup at SS         +22.0 ps     +14.4 ps
hold at FF          +1.8 ps      +0.6 ps
port skew at SS     33.9 ps      36.2 ps
IR drop             0.67%        0.67%
power (workload)    12.2 mW      12.2 mW
==================  ===========  ========================
