# Homespun-MLD

Homespun-MLD is the maximum-likelihood vector detector of one six-wire package-link bundle, hardened in ASAP7 at 1.125 GHz.
Every compute cycle it takes six received vectors of six 6-bit samples and returns six 5-bit decisions.
The top level `mld_top` holds the feeder, the LMS combiner, the sequencer and the register port, and places eight copies of the hardened tile `mld_tile`.
Each tile undoes crosstalk with a 6x6 matrix filter, scores all 32 codewords and runs a reduced-state sequence detector over blocks of 16 vectors.
The design is documented in `doc/` (specification, interface, integration notes and the design review).

![Routed tile: SRAM at the west edge, datapath to the east](runs/tile_routed.png)

**Status: not signed off.** The tile is routed, has its GDS and a whole sign-off run that stands open on two listed misses (`signoff/pending`). The top has its clock tree and a global route that overflows over the north row, so it has no routed database, GDS or whole sign-off run yet. RTL freeze is not declared, because the top's routing calls for a narrower count bus from the tiles and its clock-gate timing for the feeder change that is in but not yet built into the top (see open items).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 6 vectors per cycle | 6.000 | bench `workload` under `signoff --only bench`, commit `0342696` |
| latency, sample to decision | at most 192 cycles | 148 with the registered staging loads (147 before), worst over all eleven runs | bench in the tile's whole run, commit `60421ac` |
| bench runs | all pass | 11 of 11 at the top, and at the tile in place | same |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (18 of 20 before the feeder change) | `signoff --only mutants` on the top, commits `60421ac` and `0342696` |
| mutants, tile's draw | 26 of 30, 14 of 20 in control | 13 of 20 in control (miss) | tile's whole run, `runs/tile_closure.rst` |
| coverage | 90% of lines and branches | top 99.1% / 98.7%, tile 97.7% / 96.1% before exclusions, 100% with them | `signoff --only coverage`, commit `0342696` |
| tile cells | planned 27,000, ceiling 54,000 | 30,060 synthesized, 32,555 routed | tile flow and whole run |
| top's own cells | planned 14,000, ceiling 28,000 | 35,182 synthesized, 40,893 placed (miss) | top flow, commit `4c46398` |
| tile outline at 54% | 2:1 | 134.784 x 66.960 um (9,025 um2), 54.5% placed, 58.0% routed | tile flow |
| top outline | about 3:1, channels at most 10 um | 561.600 x 171.720 um (96,438 um2, 3.27), channels 6.9 and 8.6 um | top flow |
| tile setup and hold, both modes, SS, TT and FF | met | setup +18.7 ps at SS, hold +1.8 ps at FF | tile's whole run, `runs/tile_closure.rst` |
| tile port skew | within 44.4 ps of the mean | 47.3 ps, 2 of 287 port registers (miss) | same |
| tile IR drop | 1% | 0.57%, fed at the top's stack points | same |
| tile DRC, LVS, routing, equivalence | clean | 0 router violations; drc, lvs, equiv and rtl pass | same |
| tile power at the workload, typical | | 12.2 mW | same |
| top setup after the tree, SS | met | -112 ps, 88 endpoints, all at feeder staging gate enables (miss) | `runs/top_clock_tree.rst` |
| top clock balance | tiles' flops with the top's | top flops 568 to 613 ps (p10 to p90), tile flops about 590 ps | `runs/top_clock_tree.rst` |
| scan shift, every chain | returns its pattern | tile chain on the final netlist; 11 of 11 chains on the placed top (4,664 flops a tile, 9,042 and 58 at the top) | `make scan-shift-tile`, `make gatesim` on the placed netlists |
| four-state reset | no control output unknown | none unknown: tile final netlist, top placed netlist | `make reset-x-tile`, `make gatesim` |
| idle power | at most 15% of full load | 4.0%, an estimate (see open items) | `make power-placed` (placement parasitics, ideal clocks) |
| half-rate power | at most 55% of full load | 49.4% | same |
| flop gating share | as the plan | tile 99.87% (final), top 98.0% (after the tree) | `make level-metrics` |
| SLVT share | at most 28% of cells | tile 0.39% (final), top 3.4% (after the tree) | same |

Every figure names its run, and the run table is `runs/README.rst`.
The SRAM has a typical-only view (derated 10%), so its paths are estimates.

### Open items and known weaknesses

- The top's global routing overflows (16,135 edges, mostly M6 over tiles 5 and 6), where the tiles' 1,784 result, count and bank wires converge on the sequencer and combiner in the north strip's centre. The next pass narrows the once-per-epoch `lc_*` count bus and spreads the sequencer and combiner along the strip (`runs/top_routing.rst`). Until then the top has no detailed route, GDS or whole sign-off run, and flat timing, the top's scan shift and reset checks on a final netlist and the power ratios on final netlists are not run.
- The feeder's staging gate enables miss setup by about 110 ps after the tree, because a gate is clocked ahead of its own flops and the enable came through the block acceptance logic and a 430 um fan-out. The RTL change that registers the staging loads (one more cycle of latency, 245 more flops) has been written and passes the bench and the mutant bars, but the top is not yet built on it.
- The first routed tile came from a synthesis that did not match the committed RTL; it failed equivalence and the final-netlist bench and was rebuilt (see `runs/tile_closure.rst`).
- The tile's own mutant draw catches 13 of 20 in control logic. Five survivors sit in the slot's next entry, which no legal input fills (the reason is in `signoff/pending`); the other two need directed runs.
- The tile's port skew is 47.3 ps at SS against 44.4 ps, at the `mx_*` edge registers, which sit on a gated branch of their own.
- The bench cannot provoke `STATUS.BANK_LATE`, does not predict which blocks drop under overrun (it checks an in-order subsequence), and does not catch a 12-bit saturating tile counter, which needs a longer epoch than the runs allow.
- The power figures propagate combinational activity from the annotated registers and overstate it badly: the script gave 42.8 mW a tile on the placed netlists where sign-off measures 12.2 mW on the routed tile. The ratios need a gate-level activity dump before they can be trusted.
- Both levels are well over the requirement's cell estimates (tile 30,000 against 27,000 even at one survivor; top 35,000 against 14,000, mostly the feeder's eight staging banks and their read multiplexers).
- The requirements plan two survivors per block and accept 1 to 4 after trial synthesis. The count nearest the planned 27,000 cells was one, so the design is built with one, and two survivors remain a change of one package parameter.
- Tile pins on the last M5 track before a reserved band sit one pitch from the band's blockage; the router cleared the spacing markers, but the pin script should leave that track free.

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
|---|---|
| `make tile-place` | tile synthesized, floorplanned, scan stitched and placed (`build/mld_tile/placed.odb`) |
| `make tile-final` | tile clock tree, routing, fill, final database, SPEF and GDS |
| `make top-views` | tile abstract (LEF and Liberty per corner, one corner a session) from the final tile |
| `make top-place` | top synthesized, floorplanned and placed (`build/mld_top/placed.odb`) |
| `make top-final` | top clock tree, routing, fill, final database, SPEF and GDS with the tile merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks |
| `make gatesim` | scan shift through every chain and the four-state reset check, on the final netlists |
| `make power` | idle, half-rate and full-load power from the bench's activity on the final netlists |
| `make flat-timing`, `make level-metrics` | flat timing across the hierarchy, and each level's utilization, gating share, SLVT share and clock arrivals |
| `make ci` | the checks of every landing (below) |

Each flow stage depends on a stamp of its inputs' checksums under `build/stamps/`, so a stage reruns when the content of its inputs changes and never because of a file's date.
The project's own checks each have a self-test target (`gatesim-selftest`, `power-selftest`, `reports-selftest`) that damages an input and expects the check to fail.

`build/` holds every result and is not committed, so a clean checkout rebuilds everything from the committed files.

## Tests

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/mld_top.toml --only lock,design,bench,mutants,coverage` and the same without mutants on the tile;
- the tile flow through placement, with `signoff run signoff/mld_tile.toml --early` on the placed database;
- the top synthesized on views of the placed tile, with `signoff run signoff/mld_top.toml --early` on its netlist;
- `scripts/check_floorplan.tcl`, which holds the placed tile to its floorplan and scan targets (outline, utilization, SRAM orientation and keep-out, pin sides, routing layers, M5 reservation, supplies, chains) and is seen to fail on a damaged copy.

The whole sign-off runs and the project's own checks on the final netlists, with their self-tests, are `make signoff`. It builds both levels to GDS first and takes several hours, so it is not part of CI.

Open items stand in `signoff/pending` with their figures.
