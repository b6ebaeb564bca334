# Homespun-MLD

Homespun-MLD is the maximum-likelihood vector detector of one six-wire package-link bundle, hardened in ASAP7 at 1.125 GHz.
Every compute cycle it takes six received vectors of six 6-bit samples and returns six 5-bit decisions.
The top level `mld_top` holds the feeder, the LMS combiner, the sequencer and the register port, and places eight copies of the hardened tile `mld_tile`.
Each tile undoes crosstalk with a 6x6 matrix filter, scores all 32 codewords and runs a reduced-state sequence detector over blocks of 16 vectors.
The design is documented in `doc/` (specification, interface, integration notes and the design review).

![Placed tile](runs/tile_placed.png)

**Status: not signed off.** The design is at its trial netlist: RTL, model and testbench pass together, both levels are placed, and no level has been routed or run through a whole sign-off yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 6 vectors per cycle | 6.000 | bench `workload`, commit `9978dd8` |
| latency | at most 192 cycles | 147 (worst over all ten runs) | bench, commit `9978dd8` |
| bench runs | all pass | 10 of 10 | `signoff --only bench`, commit `8b52089` |
| mutants caught | 85% of 30, 70% of 20 control | 80% (24 of 30), control passed | `signoff --only mutants`, RTL of commit `8b52089` (two survivors) |
| tile cells | planned 27,000, ceiling 54,000 | 37,154 synthesized, one survivor | `runs/tile_first_synthesis.rst` |
| tile placed setup at SS | within 44 ps of 888.8 ps | see `runs/README.rst` | tile placement |
| top placed setup at SS | within 44 ps of 888.8 ps | see `runs/README.rst` | top placement |
| routing, DRC, LVS, IR drop, power ratios, flat timing | as in the specification | not run yet | |

Every figure names its run. Figures that rest on the SRAM's typical-only timing view are estimates.

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
|---|---|
| `make tile-place` | tile synthesized, floorplanned, scan stitched and placed (`build/mld_tile/placed.odb`) |
| `make top-views` | early tile abstract (LEF and Liberty per corner) from the placed tile |
| `make top-place` | top synthesized, floorplanned and placed (`build/mld_top/placed.odb`) |
| `make ci` | the checks of every landing (below) |

`build/` holds every result and is not committed, so a clean checkout rebuilds everything from the committed files.

## Tests

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/mld_top.toml --only lock,design,bench,mutants` and the same without mutants on the tile;
- the tile flow through placement, with `signoff run signoff/mld_tile.toml --early` on the placed database;
- the top synthesized on the tile's early abstract, with `signoff run signoff/mld_top.toml --early` on its netlist;
- `scripts/check_floorplan.tcl`, which holds the placed tile to its floorplan and scan targets (outline, utilization, SRAM orientation and keep-out, pin sides, routing layers, M5 reservation, supplies, chains) and is seen to fail on a damaged copy.

Open items stand in `tb/pending` and `signoff/pending` with their figures.
