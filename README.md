# Homespun-MLD

Homespun-MLD is the maximum-likelihood vector detector of one six-wire package-link bundle, hardened in ASAP7 at 1.125 GHz.
Every compute cycle it takes six received vectors of six 6-bit samples and returns six 5-bit decisions.
The top level `mld_top` holds the feeder, the LMS combiner, the sequencer and the register port, and places eight copies of the hardened tile `mld_tile`.
Each tile undoes crosstalk with a 6x6 matrix filter, scores all 32 codewords and runs a reduced-state sequence detector over blocks of 16 vectors.
The design is documented in `doc/` (specification, interface, integration notes and the design review).

![Routed tile: SRAM at the west edge, datapath to the east](runs/tile_routed.png)

**Status: not signed off.** The tile is routed, has its GDS and passes its whole sign-off run (SIGNOFF PASS, 27 checks), rebuilt with one VIA45 per SRAM supply landing (placement, routing and timing views unchanged). The top's latest whole sign-off run is run PE's (`runs/top_signoff_pe.txt`, recorded in `runs/signoff.csv`): run P's routed top (the committed flow from run I's synthesis) finished by the committed finishing stage, whose threshold voltage ECO swaps 494 cells without touching a wire, with the rebuilt tile's GDS merged. It ends SIGNOFF OPEN: 23 checks pass, and every miss stands in `signoff/pending`: setup -21.6 ps at SS on 4 endpoints (run P: -53.6 ps on 67), hold -4.9 ps at FF in func and -7.0 ps in shift (run P: -5.7 and -7.6 ps), 45 slew misses at SS (run P: 228), clock pin slew at TT on 4 pins, the router's 56 violations and 11 shorts in one north-strip window, and 4 M4 spacing markers in the same window (the 260 M4.W.3 markers of runs I2 and P are gone with the tile fix). The setup paths left start on the tree builder's separate tree for ungated flops, and the hold paths left have no cell between a tile output or port and the register or pin they reach, so neither is in a swap's reach (see open items and `runs/top_routing.rst`).

## RTL freeze

The RTL is frozen at commit `18c0c5c`, the last change to `rtl/` (the sequencer's picks chained per column and the combiner's halves by column). Both levels are built from it. From here an RTL change needs a reason from a report, a review finding or a failing test, and it is recorded with that reason.

Since the freeze, `rtl/` has changed three times. The first change, at commit `554a37d`, was for the top's first whole sign-off run (setup -247.6 ps at SS in the combiner's final sum and -85.7 ps in the sequencer's pick). The combiner adds its two halves in a stage of their own, split at bit 9, and forms the absolute value in the next, so a dump now takes two cycles longer out of about 100 cycles of margin. Each result holding entry compares its number with the due number a cycle early, so the output stage's load only selects between two registered results. Function and outlines are unchanged. On that RTL the bench passes 16 of 16, the top's mutant draw 26 of 30 and 17 of 20, and coverage passes. The second change was made because the top's run G, placed and with its tree built on that RTL, had setup -103.5 ps at SS on eight endpoints, all of them the holdings' due flops: their next value still waited for the output stage's load, which is the OR over all sixteen entries, and the entries of columns 0 and 3 sit at the ends of the strip, so that path crossed the strip twice in one cycle. Each entry now keeps both compares in flops, each holding forms both picks, and the output stage chooses between them by a flop that says whether it loaded in the cycle before. The decisions come out in the same cycles as before (the bench's latency is again 148 cycles). On that RTL the bench passes 16 of 16, the top's mutant draw 26 of 30 and 17 of 20, and coverage passes (`signoff run signoff/mld_top.toml --only lock,design,bench` and `--only mutants,coverage`). The third change was made because the top's run H, on that RTL, missed setup by 222.2 ps after global routing, on the combiner's partial sums: each half added four 17-bit counts from two column bands about 390 um apart in one cycle, 17 levels of logic and the wire. Each column now adds its two tiles' counts in a stage of its own next to its band, and each half adds its two columns in the next, so a dump takes one more cycle. On that RTL the bench passes 16 of 16 with the same latency of 148 cycles, the top's mutant draw 27 of 30 and 16 of 20 (one new survivor, the feeder staging's state gate with its reset term stuck on, whose idle cycles only reload the same state, see `signoff/pending`), and coverage passes.

The outlines at freeze, which are now locked goals:

| level | outline | die area |
|---|---|---|
| `mld_tile` | 134.784 x 66.960 um | 9,025.1 um2 |
| `mld_top` | 561.600 x 189.000 um | 106,142.4 um2 |

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 6 vectors per cycle | 6.000 | bench `workload` under `signoff --only bench`, commit `0342696` |
| latency, sample to decision | at most 192 cycles | 148, worst over all twelve runs | tile's whole run, commit `7fadda0` |
| bench runs | all pass | 12 of 12 at the top, and at the tile in place | same |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants,coverage` on the top, RTL with the column stage |
| mutants, tile's draw | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | tile's whole run, `runs/tile_closure.rst` |
| coverage | 90% of lines and branches | top 99.1% / 98.7%, tile 97.7% / 96.1% before exclusions, 100% with them | `signoff --only coverage`, commit `0342696` |
| tile cells | planned 27,000, ceiling 54,000 | 30,060 synthesized, 32,555 routed | tile flow and whole run |
| top's own cells | estimate 14,000; sign-off plans 28,000 and allows 42,000 | 33,270 logic cells (35,250 with buffers), 40,230 placed | `signoff --only size`, top flow at commit `40457ef` |
| tile outline at 54% | 2:1 | 134.784 x 66.960 um (9,025 um2), 54.5% placed, 58.0% routed | tile flow |
| top outline | about 3:1, channels at most 10 um | 561.600 x 189.000 um (106,142 um2, 2.97), channels 6.9 and 8.6 um | top flow, `runs/top_routing.rst` |
| tile setup and hold, both modes, SS, TT and FF | met | setup +22.0 ps at SS, hold +1.8 ps at FF | tile's whole run, `runs/tile_closure.rst` |
| tile port skew | within 44.4 ps of the mean | 33.9 ps at SS, after a final-stage ECO | same |
| tile IR drop | 1% | 0.57%, fed at the top's stack points | same |
| tile DRC, LVS, routing, equivalence | clean | 0 router violations; drc, lvs, equiv and rtl pass | same |
| tile power at the workload, typical | | 12.2 mW | same |
| top setup after the tree, SS | met | -19.4 ps, 2 endpoints (the feeder's input gate enable), under the flow's constraints (miss) | `runs/top_routing.rst`, run I |
| top global route | no overflow | 0 overflowing edges, 796,783 um; after its repair setup -4.8 ps, hold -15.7 ps under the flow's constraints | run I |
| top detailed route | no violations | 56 after nine rounds (miss; run I2: 48, run I: 84; run B, on the old grid, had 0 after six) | run P, and run PE, whose ECO keeps every wire |
| top setup and hold after routing | met | setup -21.6 ps at SS (4 endpoints, TNS -39.0 ps); hold -4.9 ps at FF in func (11 endpoints), -7.0 ps in shift (13 endpoints), TT and SS met (miss; run P as routed: -53.6, -5.7 and -7.6 ps) | run PE's whole run, `runs/top_signoff_pe.txt` |
| top slew after routing | 200 ps | 45 pins over at SS (worst 552 ps in the north-strip window), 2 at TT, 4 at FF (miss; run P as routed: 228, 12 and 8) | run PE's whole run |
| flat timing across the hierarchy | met | func slow: setup -21.6 ps, hold -13.4 ps; func fast: hold -14.0 ps (190 endpoints), 99 of the 100 worst hold paths cross a tile boundary; shift: setup and hold met at both corners (hold +10.1 ps at fast) (miss) | `make flat-timing` on run PE's final netlist and the final tile's, with the whole runs' SPEFs |
| top IR drop | 2% | VSS 1.41%, VDD 1.57% | run PE's whole run (run I2 and run P the same) |
| top LVS | clean | 11 shorts between signal nets, all at the router's unresolved violations in the north strip (miss; run I2: 6, run I: 16) | run PE's whole run |
| top DRC | clean | 4 M4.S.2 markers at x 361.6 to 362.3 um, y 181.6 to 182.2 um in the north-strip window, where detailed routing left its violations (miss; runs I2 and P also had 260 M4.W.3 markers on the tile grid's SRAM landings, gone with the tile fix) | run PE's whole run, 217 of 1,083 windows |
| top power at the workload (sign-off, typical) | | 110.6 mW (run P the same, run I 110.7) | run PE's whole run |
| top clock balance | tiles' flops with the top's | top flops 568 to 613 ps (p10 to p90), tile flops about 590 ps | `runs/top_clock_tree.rst` |
| scan shift, every chain | returns its pattern | 10 of 10 chains on run PE's final top netlist with the final tiles (47,374 flops) | `make gatesim` on the final netlists |
| four-state reset | no control output unknown | none unknown: final tile netlist and run PE's final top netlist | same |
| idle power | at most 15% of full load | 10.3% (7.0% on the placed top with ideal clocks) | `make power` on run PE's final top netlist with its SPEF and the final tile's (run I's gave the same ratios): every tile replayed at gate level, the top register-mapped with its built tree |
| half-rate power | at most 55% of full load | 54.2% (52.6% placed) | same |
| tile standard-cell power, full load window | | 17.7 mW per tile; top's own logic 29.4 mW; SRAM 49.5 mW for the eight tiles | same |
| flop gating share | as the plan | tile 99.87%, top 96.90% | `make level-metrics` on the final tile and run PE's final top, with the whole runs' SPEFs |
| SLVT share | at most 28% of cells | tile 0.41%, top 2.34% (1.35% before the finishing ECO) | same |
| top utilization, flop clock arrival | | 28.8% of the core outside the tiles' halos; flops 605 to 679 ps at SS (mean 634), 364 to 419 ps at FF | same |

Every figure names its run, and the run table is `runs/README.rst`.
The SRAM has a typical-only view (derated 10%), so its paths are estimates.

### Open items and known weaknesses

- Against the first whole run (RTL of `18c0c5c`), run I's whole run removed the supply stacks' 51,433 DRC markers and their LVS short and improved setup from -247.6 to -48.2 ps, but its VSS drop rose from 12.2% to 20.7%, traced to the four VSS rails along the tiles' halo edges that the M3 straps stopped short of. The grid of `92bf068` cuts its straps back less at the tiles and gives the channel's M5 VSS straps full stacks to M8, and run I2's whole run (run I's placement with that grid) passes IR at 1.57%. Run I2 was routed with a second electrical repair at global routing, since taken out, which is why its setup (-72.6 ps) is worse than run I's.
- The 260 DRC markers of runs I2 and P sat on the tile grid's VIA45 landings over the SRAM's M4 power pins, 0.096 um tall, an even multiple of M4's minimum width; the kit's SRAM has an abstract and an empty GDS cell, so each landing stood alone. The tile grid now puts one VIA45 on each landing (`flow/tile/pdn.tcl`, `331cb86`), and the rebuilt tile is otherwise the same layout: identical netlist, SPEF and timing views, and a DEF that differs only in those vias (`runs/tile_closure.rst`). In the top's GDS with the rebuilt tile merged (run PE's whole run, 217 of 1,083 windows), the 260 markers are gone and 4 M4.S.2 markers remain, all in the north-strip window where detailed routing left its violations. The tile's own DRC sample of 36 windows misses the SRAM, which is why its whole run passed before the fix.
- Run I (RTL of `e4da238`, flow of `df3f202`) cleared the combiner's partial sums: placed -1.2 ps, -19.4 ps after the tree, -4.8 ps after global routing. Restitching the chains by gate clone cut the hold repair at global routing from 43 to 23 minutes. Its hold misses after global routing (-15.7 ps) sit on the holdings' `due` flops: the tree builder gives the gate pins and the ungated flops separate trees that share about 80 of 700 ps, and the 5% derates act on the rest. A trial with the ungated flops behind branch buffers (run K) built one tree and halved the hold buffers, but lost 70 ps of setup after global routing, and was not taken.
- Post-route repair. Repairs that add or move cells after routing have not worked on the full top: an ECO on run I's final database with incremental routing left 265 router violations; a separate session that called the router again laid every net once more over the old wires (two million violations); a repair in the router's own session (`flow/top/post_detail_route.tcl`, `9c5db96`, reached -9.3 ps setup and +10.1 ps hold on run I2's estimates) stopped the tool with a segmentation fault in the router's pin access on run P, so its hook is unset. The finishing stage therefore repairs by threshold voltage swaps only (`flow/top/eco_vt.tcl`, `40fa8c2`), which keep every cell's outline and pin shapes and so every wire: an extraction in a session of its own, then rounds of one session each that time the last round's database, choose slew, setup and hold swaps with room in the other check, and write them. On run P it made 494 swaps in four rounds and took sign-off's setup from -53.6 to -21.6 ps, its TNS from -1,195 to -39 ps, and its SS slew misses from 228 to 45 (run PE). Inside one session the tool cannot time a swap (80 swaps read as -799.9 ps in the session against -28.1 ps from a fresh extraction, and reading the parasitics again stopped the tool), which is also why the earlier swap script on the first routed top was dropped; and the extraction reorders the routed wires, so the session that extracts writes no database (a first try that did lost ten short M2 pieces on their way to the GDS, found by sign-off's LVS). What is left needs cells added: hold buffers on tile outputs and ports, and a buffer beside the far sinks of the slow clock nets. A probe of 26 such hold buffers on run PE, routed by the metal-only ECO steps in a fresh session, stopped in the router's first round with DRT-1231 (a pin without access point) after the router had taken on every net (`runs/top_routing.rst`).
- Run I's router leaves its last violations where global placement packed the register block and the combiner to 50% cell area and 11.2 signal pins per um2 (x 345 to 380 um at the top of the north strip; elsewhere in the strip 32% to 39% and 7.5 to 9.5). A placement density target of 0.45 instead of 0.55 (trial run L) lowered the densest placed window from 43.9% to 38.6% and its pins from 10.5 to 8.8 per um2, but stretched the sequencer's gate enables (-81.0 ps after the tree, -123.6 ps during the global route's repair), so it is not in the flow. Soft placement blockage stripes over a quarter of the strip under the register port's pins (trial M2, `runs/trials/top_relief_stripes.diff`) lowered the densest placed window to 41.9% and 9.4 pins per um2 at -1.4 ps placed, and went into the flow with `92bf068`. Run N, with them, placed at +0.6 ps, but its tree's hold repair stopped at -74.2 ps and its global route's setup repair ended at -85.4 ps on a clone of the sequencer's output gate enable, while run I's placement with the same grid (run I2) came through the tree and global routing at +0.2 ps setup and +10.0 ps hold. The stripes are therefore out of the flow again (`runs/trials/top_relief_stripes.diff` keeps them), and the north-strip window stays open.
- Slews: run I's global route ended with 15 pins over 200 ps at SS although the flow's electrical repair ran before its timing repair, and the routed layout had 188. A second electrical repair at the end of global routing, 30% under the limit, was tried as a stage (`80d7532`) and taken out again (`1eeae61`): on run I's placement (run I2) it moved setup from +0.2 to -33.5 ps and hold from +10.0 to -5.4 ps, and the nets it repaired came back over 200 ps (up to 307 ps) after their incremental routes. The TT and FF misses are the nine leaf buffers on one clock net, which a bigger driver does not help (the wire sets the slew); that net needs a buffer of its own.
- The tree builder gives the top's 325 ungated flops a tree of their own across both strips, and its long-wire repair then adds buffers branch by branch: run N's tree put two ungated flops of the feeder 285 ps apart at SS, and run I's due flops 125 ps behind the holding branch that launches into them at FF, which is where the hold repairs stop. Run O built the tree again on run N's placement with `CTS_BUF_DISTANCE` of 60 um: the builder's long-wire repair still found the same 10 long wires (average sink wire 228 um against 247 um), setup after the tree was -54.2 ps and its hold repair stopped at -60.1 ps, so the setting was taken out again. The tree's root sits in the channel between the tile rows, and its two branches cross the tile rows on 70 um wires to the feeder's ungated flops in the south strip and to the sequencer's, combiner's and register block's in the north; giving each strip's ungated flops a root of their own on the trunk, next to that strip's gates, is the next thing to try; run K's branch buffers per column, which left one tree above the gates and buffers, lost setup at global routing, so such roots must sit on the trunk's balanced part.
- Run I's floorplan stitched its first chains with the scan order of `e4da238`, before the grouping by clock gate of `df3f202`; everything after it used `df3f202`. A rebuild from the committed files therefore gives a layout of the same kind, not the same layout.
- Global placement of the top on the RTL of `554a37d` diverged (GPL-0307) in the column bands in all four tries: with the stock step bound, with a bound of 1.04 with and without timing-driven placement, and with 1.02. The bands' count registers are now placed by `flow/top/pre_global_place.tcl` and held until global placement is done.
- `make signoff` has not been run from a clean checkout. The tile was rebuilt from the committed files by `make tile-final` and passes its whole run. The top's synthesis and floorplan were rebuilt by make from the committed files once (set off by the power target, whose inputs reach back to the top's flow when its stage stamps are missing, and stopped during placement): both came out byte for byte as run I's, from which run P was built.
- A hold margin of 20 ps before routing (run Q, run P's placement) put 8,980 hold buffers in at the tree (1,384 at 10 ps) and left global routing at -66.0 ps setup and -50.5 ps hold against run P's -11.9 and -3.1 ps, so the margin stays at 10 ps (`runs/top_routing.rst`).
- The power ratios on run I's final top netlist (idle 10.3%, half-rate 54.2%) pass their limits but not the plan's budgets of 8% and 54%, shown in the report; on the placed top with ideal clocks they were 7.0% and 52.6%. The power check took the activity of the 271 clock gate clones from their original gates, since `833aef9`; before that it refused the final netlist.
- The first routed tile came from a synthesis that did not match the committed RTL; it failed equivalence and the final-netlist bench and was rebuilt (see `runs/tile_closure.rst`).
- Six of the tile's control mutants survive its own draw and four of the top's; `signoff/pending` gives for each why no legal input reaches it or why only power changes.
- The bench cannot provoke `STATUS.BANK_LATE` and does not predict which blocks drop under overrun (it checks an in-order subsequence).
- The power figures take the top's own logic from register activity with propagated logic activity, which overstates it (29.4 mW at full load on run I's final netlist with its built tree, 17% of the standard-cell total; 21 mW on the placed top). The tiles are replayed at gate level and agree with sign-off's standard-cell figure within 0.6% over the same run.
- Both levels are well over the requirement's cell estimates (tile 30,000 against 27,000 even at one survivor; top 33,000 against 14,000, mostly the feeder's eight staging banks and their read multiplexers).
- The requirements plan two survivors per block and accept 1 to 4 after trial synthesis. The count nearest the planned 27,000 cells was one, so the design is built with one, and two survivors remain a change of one package parameter.
- Tile pins on the last M5 track before a reserved band sit one pitch from the band's blockage; the router cleared the spacing markers, but the pin script should leave that track free. That changes the tile's abstract, so it waits for the next tile rebuild.

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
|---|---|
| `make tile-place` | tile synthesized, floorplanned, scan stitched and placed (`build/mld_tile/placed.odb`) |
| `make tile-final` | tile clock tree, routing, fill, final database, SPEF and GDS |
| `make top-views` | tile abstract (LEF and Liberty per corner, one corner a session) from the final tile |
| `make top-place` | top synthesized, floorplanned and placed (`build/mld_top/placed.odb`) |
| `make top-final` | top clock tree, routing, fill, the threshold voltage ECO on the routed database, final database, SPEF and GDS with the tile merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` (made from the final tile and run PE) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks |
| `make gatesim` | scan shift through every chain and the four-state reset check, on the final netlists |
| `make power` | idle, half-rate and full-load power on the final netlists: every tile replayed at gate level from the bench's port record, the top's own logic from its register activity |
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
