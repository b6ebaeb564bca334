# Homespun-MLD

Homespun-MLD is the maximum-likelihood vector detector of one six-wire package-link bundle, hardened in ASAP7 at 1.125 GHz.
Every compute cycle it takes six received vectors of six 6-bit samples and returns six 5-bit decisions.
The top level `mld_top` holds the feeder, the LMS combiner, the sequencer and the register port, and places eight copies of the hardened tile `mld_tile`.
Each tile undoes crosstalk with a 6x6 matrix filter, scores all 32 codewords and runs a reduced-state sequence detector over blocks of 16 vectors.
The design is documented in `doc/`: the specification, the interface description, the integration notes and the design review.

![Routed top of run P (run PE's wires): the feeder in the south strip, two rows of four tiles, the sequencer, combiner and register port in the north strip](runs/top_routed_p.png)

**Status: not signed off.**
The tile was rebuilt by `make tile-final` in a clean clone whose build folder started empty (commit `69e5c2e`, pins off the last M5 track before each reserved band) and passes its whole sign-off run there (SIGNOFF PASS, 28 checks with the die area goal, `runs/tile_signoff_close.txt`).
The top's latest whole sign-off run is run PE ([run PE's sign-off summary](runs/top_signoff_pe.txt)), which ends SIGNOFF OPEN with 23 checks passed and every miss in `signoff/pending`.
Run PE is run P's routed top (the committed flow from run I's synthesis) finished by the committed finishing stage, whose threshold voltage ECO swaps 494 cells without touching a wire, with the rebuilt tile's GDS merged.

## Targets and results

Every figure names its run, and the run table is [Runs](runs/README.rst).
Run PE is built from the RTL of `e4da238` with the flow of `2944ee0` and the finishing stage of `40fa8c2`, and the tile's whole run is on the tile of `331cb86` (synthesis of `0342696`).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 6 vectors per cycle | 6.000 | bench `workload`, run PE's whole run (and the tile's) |
| latency, sample to decision | at most 192 cycles | 150 at worst over the twelve runs, 148 in `workload` | run PE's whole run and the tile's |
| bench runs | all pass | 12 of 12 at the top on the RTL and the final netlist, and at the tile in place | same |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | run PE's whole run |
| mutants, tile's draw | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | tile's whole run |
| coverage | 90% of lines and branches | 100% with the listed exclusions; before them top 99.1% / 98.7%, tile 97.7% / 96.1% | run PE's and the tile's whole runs; before exclusions `signoff --only coverage` at `0342696` |
| tile cells | planned 27,000, ceiling 54,000 | 28,325 logic cells, 32,528 placed | tile's whole run in a clean clone at `69e5c2e` (`runs/tile_signoff_close.txt`) |
| top's own cells | planned 35,000 as synthesized, ceiling 70,000 (first estimate 14,000) | 35,901 logic cells (38,010 synthesized), 51,489 placed | run PE's whole run (size check), synthesis of `e4da238` |
| tile outline at 54% | 2:1 | 134.784 x 66.960 um (9,025 um2), 54.5% placed, 58.0% routed | tile flow, tile's whole run |
| top outline | about 3:1, channels at most 10 um | 561.600 x 189.000 um (106,142 um2, 2.97), channels 6.9 and 8.6 um | top flow (Top global routing) |
| tile setup and hold, both modes, SS, TT and FF | met | setup +14.4 ps at SS, hold +0.6 ps at FF | same |
| tile port skew | within 44.4 ps of the mean | 36.2 ps at SS, after the finishing ECO | same |
| tile IR drop | 1% | 0.67%, fed at the top's stack points | same |
| tile DRC, LVS, routing, equivalence | clean | 0 router violations; drc, lvs, equiv and rtl pass; die area 9,025.1 um2 within its goal | same |
| tile power at the workload, typical | | 12.2 mW | same |
| top global route | no overflow | 0 overflowing edges, 801,572 um; after its repairs setup -11.9 ps, hold -3.1 ps under the flow's constraints | run P |
| top detailed route | no violations | 56 after nine rounds (miss) | run P, and run PE, whose ECO keeps every wire |
| top setup and hold after routing | met | setup -21.6 ps at SS (4 endpoints, TNS -39.0 ps); hold -4.9 ps at FF in func (11 endpoints), -7.0 ps in shift (13 endpoints), TT and SS met (miss; run P as routed: -53.6 ps on 67 endpoints, -5.7 and -7.6 ps) | run PE's whole run |
| top slew after routing | 200 ps | 45 pins over at SS (worst 552 ps in the north-strip window), 2 at TT, 4 at FF (miss; run P as routed: 228, 12 and 8) | run PE's whole run |
| top clock pin slew | 60 ps at TT | 108.6 ps on 4 of 10,062 pins (miss) | run PE's whole run |
| flat timing across the hierarchy | met | func slow: setup -21.6 ps, hold -13.4 ps; func fast: hold -14.0 ps (190 endpoints); shift: hold -13.4 ps at slow and -19.5 ps at fast (192 endpoints), with the scan enable held at the flops (the port-held figure of +10.1 ps had left the gated flops untimed); 99 of the 100 worst fast hold paths cross a tile boundary (miss) | `make flat-timing` at `e82554b` on run PE's final netlist and the final tile's, with the whole runs' SPEFs (`runs/top_flat_timing_pe.txt`) |
| top IR drop | 2% | VSS 1.41%, VDD 1.57% | run PE's whole run (runs I2 and P the same) |
| top LVS | clean | 11 shorts between signal nets, all at the router's unresolved violations in the north strip (miss; run I2: 6, run I: 16) | run PE's whole run |
| top DRC | clean | 4 M4.S.2 markers at x 361.6 to 362.3 um, y 181.6 to 182.2 um in the north-strip window (miss; the 260 M4.W.3 markers of runs I2 and P are gone with the tile fix) | run PE's whole run, 217 of 1,083 windows |
| top power at the workload (sign-off, typical) | | 110.6 mW (run P the same) | run PE's whole run |
| top clock balance | tiles' flops with the top's | top flops 568 to 613 ps (p10 to p90), tile flops about 590 ps | the tree on the placed top of `4c46398` (Top clock tree) |
| scan shift, every chain | returns its pattern | 10 of 10 chains (47,374 flops) | `make gatesim` on run PE's final top netlist with the final tiles |
| four-state reset | no control output unknown | none unknown: final tile netlist and run PE's final top netlist | same |
| idle power | at most 15% of full load | 10.0% (7.0% on the placed top with ideal clocks and register-mapped activity) | `make power` on run PE's final top netlist with its SPEF and the final tile's: the top and every tile replayed at gate level, the top with its built tree |
| half-rate power | at most 55% of full load | 54.0% (52.6% placed) | same |
| tile standard-cell power, full load window | | 17.7 mW per tile; top's own logic 26.9 mW; SRAM 49.5 mW for the eight tiles | same |
| flop gating share | as the plan | tile 99.87%, top 96.90% | `make level-metrics` on the final tile and run PE's final top |
| SLVT share | at most 28% of cells | tile 0.41%, top 2.34% (1.35% before the finishing ECO) | same |
| top utilization, flop clock arrival | | 28.8% of the core outside the tiles' halos; flops 605 to 679 ps at SS (mean 634), 364 to 419 ps at FF | same, with parasitics estimated from placement |

The SRAM has a typical-only view (derated 10%), so its paths are estimates.

## Closed and open

Closed: the tile's whole sign-off run, and on the top the bench on the RTL and the final netlist, equivalence, the RTL check, coverage, mutants, crossings, constraints, corners, power and IR among run PE's 23 passing checks, with the project's own scan shift, four-state reset and power ratio checks on run PE's final netlists.

Open, each with its figures in `signoff/pending` (run PE's whole run):

- setup -21.6 ps at SS on 4 endpoints, from the holdings' `due_stay` flops on the tree builder's separate tree for ungated flops;
- hold -4.9 ps at FF in func and -7.0 ps in shift, on tile outputs and ports, and flat timing's hold at the tile boundary (-14.0 ps in func, -19.5 ps in shift at fast);
- 45 slew misses at SS and clock pin slew at TT on 4 pins;
- the router's 56 violations and 11 shorts, and 4 M4 spacing markers, all in one north-strip window.

The next top build answers each of these at its cause, and is under way from `make` in a clean clone (`runs/README.rst`): every ungated flop behind a free-running clock gate so the tree builder makes one tree (`runs/top_clock_tree.rst`), tile views that match flat timing (`runs/top_view_trace.rst`), the register block's read selection rewritten for the north-strip window (`runs/top_placement.rst`), the reset stage copied by region, long wires repeated after the tree, and the finishing stage's cell ECO for the last hold misses.

Known weaknesses, each described in the [Top-level run history](runs/top_history.rst):

- the finishing stage's cell ECO (`runs/top_eco_cells.rst`) routed 26 hold buffers into run PE with the router's violations down from 56 to 0, but that database has not had a whole sign-off run, and clock leaf splits stay off because the one tried cost 5.8 ps of hold;
- the power ratios miss the plan's budgets of 8% and 54%, because the idle floor (mostly the tiles' clocks and the top's clock tree) is 10% of full load and half rate pays it in full;
- the tile views read boundary hold 10 ps better than flat timing on run PE; the views are now written to match or be pessimistic (`runs/top_view_trace.rst`), but no routed top has been built on them yet;
- `make signoff` has not been run to its end from a clean checkout: the tile has (`runs/tile_signoff_close.txt`), the top is under way;
- both levels are over the requirements' cell estimates, and sign-off's size check reads the ceiling as its plan;
- the hand-off views under `build/handoff/` still come from run PE and the earlier tile, whose pins sat on the last M5 track before a reserved band;
- the bench cannot provoke `STATUS.BANK_LATE`, and some control mutants survive for reasons given in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `18c0c5c`, and the outlines at the freeze are locked goals.
Since then `rtl/` has changed four times (`554a37d`, `453efb7` and `e4da238`, each for a setup miss of a top run, and the register block's read selection for the north-strip routing window), and each change is described with its reason and its bench and mutant results in the [Top-level run history](runs/top_history.rst).

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
|---|---|
| `make tile-place` | tile synthesized, floorplanned, scan stitched and placed (`build/mld_tile/placed.odb`) |
| `make tile-final` | tile clock tree, routing, fill, final database, SPEF and GDS |
| `make top-views` | tile abstract (LEF and Liberty per corner, one corner a session) from the final tile |
| `make top-place` | top synthesized, floorplanned and placed (`build/mld_top/placed.odb`) |
| `make top-final` | top clock tree, routing, fill, the threshold voltage ECO on the routed database, final database, SPEF and GDS with the tile merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` (made from the final tile and run PE), with the power check's activity files of the same netlists |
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
