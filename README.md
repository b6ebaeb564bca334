# Homespun-MLD

Homespun-MLD is the maximum-likelihood vector detector of one six-wire package-link bundle, hardened in ASAP7 at 1.125 GHz.
Every compute cycle it takes six received vectors of six 6-bit samples and returns six 5-bit decisions.
The top level `mld_top` holds the feeder, the LMS combiner, the sequencer and the register port, and places eight copies of the hardened tile `mld_tile`.
Each tile undoes crosstalk with a 6x6 matrix filter, scores all 32 codewords and runs a reduced-state sequence detector over blocks of 16 vectors.
The design is documented in `doc/` (specification, interface, integration notes and the design review).

![Placed top level: feeder in the south strip, sequencer, combiner and register port in the north strip, eight tiles between](runs/top_placed.png)

**Status: not signed off.** The design is at its trial netlist: RTL, model and testbench pass together and both levels are placed. No level has been routed or run through a whole sign-off yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 6 vectors per cycle | 6.000 | bench `workload` under `signoff --only bench`, commit `9f63921` |
| latency, sample to decision | at most 192 cycles | 147, worst over all ten runs | same |
| bench runs | all pass | 10 of 10 at the top, and at the tile in place | same |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 17 of 20 (85%) | `signoff --only mutants`, commit `9f63921` |
| tile cells | planned 27,000, ceiling 54,000 | 30,338 synthesized, 30,614 placed (one survivor) | tile flow, commit `9f63921` |
| top's own cells | planned 14,000, ceiling 28,000 | 35,182 synthesized (8,829 buffers and inverters), 40,893 placed | top flow, commit `4c46398` |
| top outline | about 3:1, channels at most 10 um | 561.6 x 171.7 um (3.27), channels 6.9 and 8.6 um | top flow |
| tile outline at 54% | 2:1 | 134.8 x 67.0 um, 54.5% after placement | tile flow |
| tile placed setup at SS | WNS no worse than -44 ps | +35.0 ps, TNS 0 | tile flow (ideal clocks, scan flops in) |
| top placed setup at SS | WNS no worse than -44 ps | -1.4 ps, TNS -3.5 ps, 4 endpoints | top flow on the one-survivor tile, commit `4c46398` |
| tile Vt mix | SLVT at most 28% | SLVT 0%, LVT 41.7%, RVT 58.3% | tile flow |
| floorplan and scan targets | outline, pins, keep-outs, chains | all pass at both levels | `scripts/check_floorplan.tcl` |
| early sign-off (constraints) | no failure | tile and top pass lock, sdc, constrained, exceptions | `signoff --early` in CI |
| clock tree, routing, DRC, LVS, IR drop, power ratios, flop gating share, flat timing | as in the specification | not run yet | |

Every figure names its run, and the run table is `runs/README.rst`.
Timing before the clock tree uses ideal clocks, and the SRAM has a typical-only view (derated 10%), so these slacks are estimates.

### Open items and known weaknesses

- Nothing is routed yet, so no sign-off run has been made beyond the function and early groups.
- Seven mutants survive the bench although both bars pass: a next-entry bank tag in the tile's slot control, the epoch mark in the sequencer's holding entries (two), the sequencer's padding table, the reset term of a combiner clock-gate enable, and two next-entry conditions in the tile's slot control. Each needs a directed run (epoch marks through other tiles, bank tags after the banks differ, reset during a dump).
- The bench cannot provoke `STATUS.BANK_LATE`, does not predict which blocks drop under overrun (it checks an in-order subsequence), and does not catch a 12-bit saturating tile counter, which needs a longer epoch than the runs allow.
- The RTL's assertions are not gated by reset and fire from a random start state, so gate-level runs from random starts need them gated first.
- Both levels are well over the requirement's cell estimates (tile 30,600 against 27,000 even at one survivor; top 35,000 against 14,000, mostly the feeder's eight staging banks and their read multiplexers).
- The requirements plan two survivors per block and accept 1 to 4 after trial synthesis. The count nearest the planned 27,000 cells was one, so the design is built with one, and two survivors remain a change of one package parameter.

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
