# Gate-level simulations

We run two simulations on the netlists of both levels: a scan shift through every chain, and a reset from an unknown start.
The top's netlist holds `mld_tile` as a black box, so the tile's netlist is compiled under it, and the SRAM is the project's own model of `fakeregfile_128x64`.

| target | netlists | simulator | report |
|---|---|---|---|
| `scan-shift-tile` | `TILE_NETLIST` | Verilator | `build/gatesim/scan-shift-tile.rpt` |
| `scan-shift-top` | `TOP_NETLIST` over `TILE_NETLIST` | Verilator | `build/gatesim/scan-shift-top.rpt` |
| `reset-x-tile` | `TILE_NETLIST` | Icarus Verilog | `build/gatesim/reset-x-tile.rpt` |
| `reset-x-top` | `TOP_NETLIST` over `TILE_NETLIST` | Icarus Verilog | `build/gatesim/reset-x-top.rpt` |
| `gatesim-selftest` | `TILE_NETLIST` and broken copies | both | `build/gatesim/gatesim-selftest.rpt` |

Both netlists default to the final ones (`6_final.v` of each flow). Every report ends in `RESULT PASS` or `RESULT FAIL`, and a missing netlist, Liberty directory or simulator gives `RESULT FAIL` and a non-zero exit.

## Cell models

`cell_models.py` reads the typical-corner Liberty files of the platform at run time and writes zero-delay models of exactly the cells that the netlists use.
Combinational cells come from their `function` attribute and flops from their `ff` group.
The clock gate is written out by hand from its latch behaviour: the latch is transparent while the clock is low and holds `ENA | SE`, and the gated clock is the clock ANDed with the latch.
Nothing is initialized.
A flop clocked by an edge from or to X keeps its state only where the state already equals the next state, and the clock-gate latch goes to X while its clock is X, so an unknown gate enable cannot clock known data into a flop.

## Scan shift

The chains are first traced through the netlist, from each scan input port through buffers and inverters to the SI pins and on to the scan output port, entering each tile at its `scan_in` pin.
That gives each chain's flops, its clock and its inversion (SDFH has only QN, so every stage inverts and a chain of even length comes out straight).
A fork, a break or a loop fails the chain.

The simulation then holds `scan_en` high and the resets inactive, clocks both clocks at 100 MHz in phase (the chains never cross between them) and shifts an independent pseudo-random stream into every chain for twice the longest chain plus a margin.
A chain passes when the first chain length + 64 bits of its stream come out of its scan output exactly as many cycles later as the chain has flops, with the polarity found in the netlist.

The shift runs in Verilator, which is two-state and starts the flops at random values.
Icarus took about 17 minutes for the tile's 9,400 shift cycles, and the top has ten times the logic and twice the cycles, so it would take hours.
The pattern comparison needs no X, and a stuck or floating SI still shows as a mismatch.

## Reset from an unknown start

Icarus starts every flop, latch and SRAM word at X.
The clocks run at their functional rates (888.8 ps and 5 ns, with `reg_clk` offset from `clk`) and all other inputs are held at their idle values, with `scan_en` low.

| level | reset | checked after it |
|---|---|---|
| top | `rst_n` low for 32 `clk` cycles (5 `reg_clk` cycles), `reg_rst_n` for 4 `reg_clk` cycles, both from the start | `dec_valid` known and low at every `clk` cycle; `reg_ack` known from 22 ns on and high only for a request; nine register reads return their reset values with `reg_rdata` fully known while `reg_ack` is high |
| tile | `rst_n` low for 27 `clk` cycles | `rs_valid` and `lc_valid` known and low, `fd_free` known, at every cycle |

The tile sees its reset after the top's synchronizer (2 cycles) and reset pipeline (3 cycles), so its minimum is the top's 32 cycles less 5.
Data outputs may be unknown while their qualifier is low: `dec_data` with `dec_valid`, `reg_rdata` with `reg_ack`, `rs_seq`, `rs_mark` and `rs_data` with `rs_valid`, and `lc_row` and `lc_data` with `lc_valid`.
The reports count the samples in which they are unknown.
`scan_out` carries nothing in functional mode, so it is reported and not checked.
A run also fails if any output is known before the first clock edge, because then the start was not unknown.

## Self-test

`gatesim-selftest` runs both tile checks on the tile netlist, where they must pass, and on three broken copies written by `mutate.py`, where they must fail for the right reason:

| case | change | expected |
|---|---|---|
| `scan-constant` | SI of the middle flop of the chain tied low | scan shift fails, chain breaks |
| `scan-skip` | SI of the middle flop taken from the flop ten places earlier | scan shift fails, chain forks and the pattern returns 9 cycles early |
| `reset-hold` | D of the flop behind `rs_valid` fed from its own QN instead of its reset logic | reset fails, `rs_valid` stays X |
