# Homespun-MLD

Homespun-MLD is the maximum-likelihood vector detector of one six-wire package-link bundle, hardened in ASAP7 at 1.125 GHz.
Every compute cycle it takes six received vectors of six 6-bit samples and returns six 5-bit decisions.
The top level `mld_top` holds the feeder, the LMS combiner, the sequencer and the register port, and places eight copies of the hardened tile `mld_tile`.
Each tile undoes crosstalk with a 6x6 matrix filter, scores all 32 codewords and runs a reduced-state sequence detector over blocks of 16 vectors.
The design is documented in `doc/`: the specification, the interface description, the integration notes and the design review.

![Routed top of run G: the feeder in the south strip, two rows of four tiles, the sequencer, combiner and register port in the north strip, under the M8 and M9 supply straps](runs/top_routed_g.png)

**Status: not signed off.**
The tile is signed off: its whole run on run F's tile ends SIGNOFF PASS, with power and static drop judged at full rate (`runs/tile_signoff_f.txt`).
The top is not. Its latest build is run G, run F's routed top (RTL with the register port's mend, `7a22f17`, and the full-rate grid, `1f0ea4e`) finished again by the finishing stage of `9c08441` ([Run G](runs/top_run_g.rst), [Run F](runs/top_run_f.rst)).
Its whole sign-off run (`runs/top_signoff_g.txt`) ends SIGNOFF FAIL on one item, hold, which had no row in `signoff/pending` when it ran; 26 checks passed, with routing, LVS, DRC, equivalence, the bench on the RTL and the netlists, mutants, coverage, clocks, power and IR at full rate passing, and three items open on their rows in `signoff/pending`:

- setup -33.6 ps at SS on 10 endpoints (TNS -156.2 ps), the sequencer's `advanced` flag into its `load_seq` registers and one combiner path into master row 1;
- hold -0.71 ps at FF on 2 endpoints of the register read's data register, which the cell ECO leaves alone because their setup slack (14.1 ps) is under its room;
- slew: 12 pins over 200 ps at SS (worst 232.7 ps), 5 at TT and 5 at FF, all in or beside the north-strip window.

With those rows, a run of slack and electrical on the same database reads both OPEN (`runs/top_signoff_g_rows.txt`).

Run G was made in a second clone from a copy of run F's build folder, and its second cell ECO round by that round's own targets (see the record), so it is not a build from an empty folder.
Release 1.0 is the closing build, run C, with its hand-off ([Run C, the closing build](runs/top_run_c.rst)); the [Top-level run history](runs/top_history.rst) keeps the figures of the runs before run G.

## Targets and results

Every figure names its run, and the run table is [Runs](runs/README.rst).
The tile's rows are run F's tile, the top's rows run G (its whole sign-off run, and the project's checks on its final netlists with that run's parasitics).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 6 vectors per cycle | 6.000 | bench `workload`, run G's whole run (and the tile's) |
| latency, sample to decision | at most 192 cycles | 148 in `workload` | run G's whole run |
| bench runs | all pass | at the top 16 of 16 bench items on the RTL and 24 of 24 gate-level items on the synthesized and final netlists, and at the tile in place | run G's whole run |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | run G's whole run |
| mutants, tile's draw | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | tile's whole run (`runs/tile_signoff_f.txt`) |
| coverage | 90% of lines and branches | 100% with the listed exclusions | run G's and the tile's whole runs |
| tile cells | planned 27,000, ceiling 54,000 | 28,325 logic cells, 32,528 placed | tile's whole run |
| top's own cells | planned 35,000 as synthesized, ceiling 70,000 (first estimate 14,000) | 37,513 synthesized | run G's whole run (size check) |
| tile outline at 54% | 2:1 | 134.784 x 66.960 um (9,025 um2), 54.5% placed, 58.0% routed | tile flow, tile's whole run |
| top outline | about 3:1, channels at most 10 um | 561.600 x 189.000 um (106,142 um2, 2.97), channels 6.9 and 8.6 um | top flow (Top global routing) |
| tile setup and hold, both modes, SS, TT and FF | met | setup +14.4 ps at SS, hold +0.6 ps at FF | tile's whole run |
| tile port skew | within 44.4 ps of the mean | 36.2 ps at SS | same |
| tile IR drop at full rate | 1% | VSS 0.70%, VDD 0.68%, fed at the top's stacks | same, and `runs/ir_full_rate.rst` |
| tile DRC, LVS, routing, equivalence | clean | 0 router violations; drc, lvs, equiv and rtl pass | same |
| tile power at full rate, typical | | 27.96 mW, 10.2 mW of it the SRAM | same |
| top global route | no overflow | 0 overflowing edges, 806,430 um | run F (run G's routed database) |
| top detailed route | no violations | 268 after nine rounds, all in the north-strip window; 0 after the finishing stage (6 after the clock ECO's route, 1 after the first cell ECO round, 0 after the second) | run G |
| top setup after routing | met | -33.6 ps at SS on 10 endpoints (TNS -156.2 ps); TT and FF met (miss, open) | run G's whole run |
| top hold after routing | met | -0.71 ps at FF on 2 endpoints, both modes; SS and TT met (miss, open) | same |
| top slew after routing | 200 ps | 12 pins at SS (worst 232.7 ps), 5 at TT, 5 at FF (miss, open) | same |
| top clock checks | met | pass: clock pin slew, port skew within 44.4 ps on clk | same |
| top IR drop at full rate | 2% | VSS 1.72% (12.0 mV at tile 0), VDD 1.50% (10.5 mV at tile 7) | same |
| top LVS, DRC, routing | clean | pass: no short or open, 0 router violations, 0 DRC violations in 217 of 1,083 windows | same |
| top power at full rate (sign-off, typical) | | 250.5 mW in the full-rate window, each tile at its run's 27.96 mW | same |
| flat timing across the hierarchy | met | func slow: setup -33.63 ps (the sign-off paths), hold +13.37 ps; func and shift fast: hold -0.71 ps on the sign-off hold endpoints; shift slow met (each miss open on its row) | `make flat-timing` on run G's final netlists |
| scan shift, every chain; four-state reset | every chain returns its pattern; no control output unknown | 10 of 10 chains (47,382 flops) at the top, 1 of 1 (4,664) in the tile; no control output unknown at either level; the check's damaged cases fail as they should | `make gatesim` on run G's final netlists |
| idle power | at most 15% of full load | 9.9% (budget 8%) | `make power` on run G's final netlists |
| half-rate power | at most 55% of full load | 54.0% (budget 54%) | same |
| flop gating share | as the plan (at least 92%) | tile 99.87%, top 96.82% | `make level-metrics` on run G's final databases |
| SLVT share | at most 28% of cells | tile 0.38%, top 3.24% | same |

The SRAM has a typical-only view (derated 10%), so its paths are estimates.

## Closed and open

Closed: the tile's whole run (SIGNOFF PASS); on the top, every check of run G's whole run but slack and electrical, and the project's checks named in the table.

Open, each with its row in `signoff/pending`: the top's setup, hold and slew misses above.

Known weaknesses, each described in the [Top-level run history](runs/top_history.rst) or the run records:

- the north-strip window: the top rows of the north strip are 65% to 79% full after placement (density target 55%), with 34 to 113 of the electrical repair's long-wire and slew buffers in each 8 um window, and detailed routing leaves its violations there (268 in run F); only the finishing stage's reroutes clear them, and the slew misses sit there;
- the top's clock tree: each build's tree leaves some branch late (run F's column band at 772 ps against a mean of 588 ps at SS); the clock ECO now delays the capturing gates, but the sequencer's load registers have no room for it;
- the power ratios: idle against the plan's budget of 8% (the floor is the tiles' clocks and the top's clock tree), and half rate at its budget;
- the port paths' hold depends on where the constraints' mean clock arrival falls, and the cell ECO sizes hold chains into tile ports from the tiles' views, not from flat timing;
- both levels are over the requirements' cell estimates, and sign-off's size check reads the ceiling as its plan;
- the bench cannot provoke `STATUS.BANK_LATE`, and some control mutants survive for reasons given in `signoff/pending`;
- the clock ECO's delay stages put a scan chain's last register 68.7 ps from the mean in the shift mode (limit 0.5 ns), since scan ports are not taken as data ports there;
- the top's static drop at full rate leaves little of its 2% share; the estimate (`scripts/ir_estimate.tcl`) matched sign-off to 0.02% on run F.

## RTL freeze

The RTL is frozen at commit `18c0c5c`, and the outlines at the freeze are locked goals.
Since then `rtl/` has changed five times (`554a37d`, `453efb7` and `e4da238`, each for a setup miss of a top run, the register block's read selection for the north-strip routing window, and `7a22f17`, the register port's stale acknowledge after a compute reset), and each change is described with its reason and its bench and mutant results in the [Top-level run history](runs/top_history.rst).

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
|---|---|
| `make tile-place` | tile synthesized, floorplanned, scan stitched and placed (`build/mld_tile/placed.odb`) |
| `make tile-final` | tile clock tree, routing, fill, final database, SPEF and GDS |
| `make top-views` | tile abstract (LEF and Liberty per corner, one corner a session) from the final tile |
| `make top-place` | top synthesized, floorplanned and placed (`build/mld_top/placed.odb`) |
| `make top-final` | top clock tree, routing, fill, the finishing stage's clock ECO (delay stages taken out on the launch side or added in front of a capture's gate), threshold voltage ECO and cell ECO (a second round where the first leaves a router marker or a hold miss) on the routed database, final database, SPEF and GDS with the tile merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`, with the power check's activity files of the same netlists (release 1.0: made from run C in its clone) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks |
| `make gatesim` | scan shift through every chain and the four-state reset check, on the final netlists |
| `make power` | idle, half-rate and full-load power on the final netlists: the top and every tile replayed at gate level from the bench's port records, with one SAIF activity file of the whole design per mode |
| `make flat-timing`, `make level-metrics` | flat timing across the hierarchy, and each level's utilization, gating share, SLVT share and clock arrivals |
| `make ci` | the checks of every landing (below) |

Each flow stage depends on a stamp of its inputs' checksums under `build/stamps/`, so a stage reruns when the content of its inputs changes and never because of a file's date.
The project's own checks each have a self-test target (`gatesim-selftest`, `power-selftest`, `reports-selftest`) that damages an input and expects the check to fail.
The per-unit cell counts of the integration notes come from `scripts/unit_cells.py` on each level's synthesized netlist.

`build/` holds every result and is not committed, so a clean checkout rebuilds everything from the committed files.

## Tests

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/mld_top.toml --only lock,design,bench,mutants,coverage` and the same without mutants on the tile;
- the tile flow through placement, with `signoff run signoff/mld_tile.toml --early` on the placed database;
- the top synthesized on views of the placed tile, with `signoff run signoff/mld_top.toml --early` on its netlist;
- `scripts/check_floorplan.tcl`, which holds the placed tile to its floorplan and scan targets (outline, utilization, SRAM orientation and keep-out, pin sides, routing layers, M5 reservation, supplies, chains) and is seen to fail on a damaged copy.

The whole sign-off runs and the project's own checks on the final netlists, with their self-tests, are `make signoff`.
It builds both levels to GDS first and takes several hours, so it is not part of CI.
