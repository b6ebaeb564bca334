#!/usr/bin/env python3
"""Replay of the top's recorded ports on the top's gate-level netlist, the tiles standing in as their recorded ports."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import tile_replay  # noqa: E402
from tile_replay import Failure  # noqa: E402

INPUT_BITS = 274
OUTPUT_BITS = 74
CLOCK_BIT = INPUT_BITS - 1
MAX_EVENTS = 65536
MAX_CYCLES = 8192
TILES = 8


def build(arguments):
    cells, modules, seconds = tile_replay.compile_model(arguments.netlist, arguments.liberty_dir, ["mld_tile"], [],
                                                        os.path.join(HERE, "top_replay_tb.v"), arguments.work,
                                                        arguments.jobs)
    if "mld_top" not in modules:
        raise Failure("module mld_top not in %s" % arguments.netlist)
    tiles = sorted(instance.name.lstrip("\\") for instance in modules["mld_top"].instances
                   if instance.cell == "mld_tile")
    expected = sorted("tiles[%d].tile" % tile for tile in range(TILES))
    if tiles != expected:
        raise Failure("tile instances %s, the testbench expects %s" % (", ".join(tiles), ", ".join(expected)))
    print("top replay: model of %s with %d cell types built in %.0f s" % (arguments.netlist, len(cells), seconds))


def read_events(path):
    """(time in ps, inputs, outputs) of the top's record, the settled values of each time step."""
    settled = {}
    previous = -1
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise Failure("%s line %d: expected time, inputs and outputs" % (path, number))
            stamp = int(words[0])
            inputs = int(words[1], 16)
            outputs = int(words[2], 16)
            if stamp < previous:
                raise Failure("%s line %d: time %d ps goes back" % (path, number, stamp))
            if inputs >> INPUT_BITS or outputs >> OUTPUT_BITS:
                raise Failure("%s line %d: wider than the top's ports" % (path, number))
            settled[stamp] = (inputs, outputs)
            previous = stamp
    if len(settled) < 2 or min(settled) != 0:
        raise Failure("%s holds no record from time 0" % path)
    return [(stamp, inputs, outputs) for stamp, (inputs, outputs) in sorted(settled.items())]


def replay(arguments):
    if not os.path.isfile(arguments.model):
        raise Failure("replay model %s not found" % arguments.model)
    if not arguments.vcd.endswith(".vcd.gz"):
        raise Failure("dump %s should be named *.vcd.gz" % arguments.vcd)

    # The tiles' records give the cycle grid, the top's record the events
    # between its lines.
    tiles = [tile_replay.read_record("%s%d.ports" % (arguments.tile_ports, tile)) for tile in range(TILES)]
    period, first, last = tile_replay.window_cycles(tiles[0], arguments.window)
    for tile, rows in enumerate(tiles):
        if len(rows) <= last or rows[last][0] != tiles[0][last][0]:
            raise Failure("record of tile %d does not reach cycle %d with tile 0" % (tile, last))
    if last >= MAX_CYCLES:
        raise Failure("window ends at cycle %d, the testbench holds %d" % (last, MAX_CYCLES))
    events = [row for row in read_events(arguments.ports) if row[0] <= last * period]
    if len(events) > MAX_EVENTS:
        raise Failure("%d events up to the window's end, the testbench holds %d" % (len(events), MAX_EVENTS))
    clock = {stamp: inputs >> CLOCK_BIT & 1 for stamp, inputs, _ in events}
    for cycle in range(1, last + 1):
        stamp = cycle * period
        if clock.get(stamp) != 0 or clock.get(stamp - period // 2) != 1:
            raise Failure("the top's record has no clk edges at %d and %d ps" % (stamp - period // 2, stamp))

    if os.path.exists(arguments.summary):
        os.remove(arguments.summary)
    base = arguments.vcd[:-3]
    events_path = base + ".events.memh"
    with open(events_path, "w") as handle:
        for stamp, inputs, outputs in events:
            handle.write("%0103x\n" % (stamp << INPUT_BITS + OUTPUT_BITS | inputs << OUTPUT_BITS | outputs))
    for tile, rows in enumerate(tiles):
        tile_replay.write_record(rows, last, "%s.tile%d.memh" % (base, tile))

    output, seconds, counts = tile_replay.simulate(
        [arguments.model, "+events=" + events_path, "+event_count=%d" % len(events), "+tiles=%s.tile" % base,
         "+cycles=%d" % last, "+dump_from=%d" % first, "+period=%d" % period], arguments.vcd, "top replay")
    os.remove(events_path)
    for tile in range(TILES):
        os.remove("%s.tile%d.memh" % (base, tile))

    extra = ["events %d" % len(events), "tile_ports %s" % " ".join("%s%d.ports" % (arguments.tile_ports, tile)
                                                                    for tile in range(TILES))]
    found = re.search(r"^REPLAY top compared (\d+) mismatches (\d+) tiles compared (\d+) mismatches (\d+)", output, re.M)
    if found is None:
        raise Failure("no comparison counts in the replay's log")
    extra.append("outputs_compared %s %s" % found.group(1, 2))
    extra.append("tile_inputs_compared %s %s" % found.group(3, 4))
    if tile_replay.summarize("top replay", arguments.ports, arguments.window, period, first, last, output, seconds,
                             counts, arguments.vcd, arguments.summary, extra):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("build")
    maker.add_argument("--netlist", required=True)
    maker.add_argument("--liberty-dir", required=True)
    maker.add_argument("--work", required=True)
    maker.add_argument("--jobs", type=int, default=2)
    runner = commands.add_parser("run")
    runner.add_argument("--model", required=True)
    runner.add_argument("--ports", required=True, help="the top's port record")
    runner.add_argument("--tile-ports", required=True, help="prefix of the tiles' port records")
    runner.add_argument("--window", required=True, help="the window as window.py prints it")
    runner.add_argument("--vcd", required=True)
    runner.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "build":
            build(arguments)
        else:
            replay(arguments)
    except (Failure, OSError, ValueError) as error:
        sys.exit("top replay: %s" % error)


if __name__ == "__main__":
    main()
