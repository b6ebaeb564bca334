#!/usr/bin/env python3
"""Replay of a tile's recorded ports on the tile's gate-level netlist, with a dump of the power window."""

import argparse
import gzip
import os
import re
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "gatesim"))
import harness  # noqa: E402
from harness import Failure, run  # noqa: E402

INPUT_BITS = 105
OUTPUT_BITS = 184
MAX_CYCLES = 32768


def compile_model(netlist, liberty_dir, external, sources, testbench, work, jobs):
    """Verilator model of a gate-level netlist under its replay testbench; the cell types it uses."""
    harness.require_files([netlist] + sources)
    [verilator] = harness.find_tools("verilator")
    os.makedirs(work, exist_ok=True)

    models = os.path.join(work, "cells.v")
    cells, modules = harness.write_models([netlist], liberty_dir, external, models)

    seconds = harness.verilator_build(verilator, ["--trace", "--trace-underscore"],
                                      os.path.splitext(os.path.basename(testbench))[0], os.path.join(work, "obj"),
                                      "replay", [testbench, models, netlist] + sources, jobs,
                                      os.path.join(work, "build.log"))
    return cells, modules, seconds


def build(arguments):
    cells, modules, seconds = compile_model(arguments.netlist, arguments.liberty_dir, ["fakeregfile_128x64"],
                                            [arguments.sram_model], os.path.join(HERE, "tile_replay_tb.v"),
                                            arguments.work, arguments.jobs)
    if "mld_tile" not in modules:
        raise Failure("module mld_tile not in %s" % arguments.netlist)
    print("tile replay: model of %s with %d cell types built in %.0f s" % (arguments.netlist, len(cells), seconds))


def read_record(path):
    """(time in ps, inputs, outputs) of every falling edge of the bench's port record."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise Failure("%s line %d: expected time, inputs and outputs" % (path, number))
            inputs = int(words[1], 16)
            outputs = int(words[2], 16)
            if inputs >> INPUT_BITS or outputs >> OUTPUT_BITS:
                raise Failure("%s line %d: wider than the tile's ports" % (path, number))
            rows.append((int(words[0]), inputs, outputs))
    if len(rows) < 2:
        raise Failure("%s holds %d lines" % (path, len(rows)))
    return rows


def window_bounds(text):
    found = dict(re.findall(r"\+(dump_start_ns|dump_end_ns)=([\d.]+)", text))
    if len(found) != 2:
        raise Failure("window %r has no +dump_start_ns and +dump_end_ns" % text)
    return float(found["dump_start_ns"]), float(found["dump_end_ns"])


def window_cycles(rows, window):
    """Period (ps), first and last record line of a window as window.py prints it."""
    start_ns, end_ns = window_bounds(window)

    # The record must step by one clock period throughout, so that a line
    # number is a cycle number.
    period = rows[1][0] - rows[0][0]
    if period <= 0 or period % 2:
        raise Failure("record period %d ps is not a positive even number" % period)
    for index, (stamp, _, _) in enumerate(rows):
        if stamp != rows[0][0] + index * period:
            raise Failure("record line %d at %d ps is off the %d ps grid" % (index + 1, stamp, period))

    first = next((index for index, row in enumerate(rows) if row[0] >= start_ns * 1000.0), None)
    last = max((index for index, row in enumerate(rows) if row[0] <= end_ns * 1000.0), default=None)
    if first is None or last is None or last <= first:
        raise Failure("window %.1f to %.1f ns is outside the record (%d to %d ps)"
                      % (start_ns, end_ns, rows[0][0], rows[-1][0]))
    return period, first, last


def write_record(rows, last, path):
    with open(path, "w") as handle:
        for _, inputs, outputs in rows[:last + 1]:
            handle.write("%073x\n" % (inputs << OUTPUT_BITS | outputs))


def simulate(command, vcd, label):
    """Output and run time of a replay model, its dump compressed to vcd."""
    if not vcd.endswith(".vcd.gz"):
        raise Failure("dump %s should be named *.vcd.gz" % vcd)
    os.makedirs(os.path.dirname(os.path.abspath(vcd)), exist_ok=True)
    plain = vcd[:-3]
    for path in (plain, vcd):
        if os.path.exists(path):
            os.remove(path)
    started = time.time()
    output = run(command + ["+dump=" + plain], plain + ".log")
    seconds = time.time() - started
    if os.path.isfile(plain):
        with open(plain, "rb") as source, gzip.open(vcd, "wb", compresslevel=3) as target:
            shutil.copyfileobj(source, target, 1 << 20)
        os.remove(plain)
    found = re.search(r"^REPLAY cycles (\d+) dump_from (\d+) first_compared (-?\d+) compared (\d+) mismatches (\d+)",
                      output, re.M)
    if found is None:
        raise Failure("no %s summary in %s.log" % (label, plain))
    return output, seconds, [int(value) for value in found.groups()]


def summarize(label, source, window, period, first, last, output, seconds, counts, vcd, summary, extra=()):
    """Summary file of a replay, with its verdict; the problems found."""
    start_ns, end_ns = window_bounds(window)
    _, _, first_compared, compared, mismatches = counts
    problems = []
    if mismatches:
        problems.append("%d of %d compared cycles differ from the RTL" % (mismatches, compared))
    if first_compared < 0 or first_compared > first:
        problems.append("outputs judged from cycle %d, after the window's start at %d" % (first_compared, first))
    problems.extend(span_problems(vcd, first * period, last * period))

    lines = [
        "ports %s" % source,
        "period_ps %d" % period,
        "window_ns %.3f %.3f" % (start_ns, end_ns),
        "window_cycles %d %d" % (first, last),
        "first_compared %d" % first_compared,
        "compared %d" % compared,
        "mismatches %d" % mismatches,
    ]
    lines.extend(extra)
    lines.append("replay_seconds %.1f" % seconds)
    lines.append("vcd %s" % vcd)
    for message in re.findall(r"^REPLAY MISMATCH .*$", output, re.M):
        lines.append("# %s" % message)
    for problem in problems:
        lines.append("# FAIL %s" % problem)
    lines.append("result %s" % ("FAIL" if problems else "PASS"))
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %s, cycles %d to %d, %d compared, %d mismatches, %.1f s"
          % (label, os.path.basename(source), first, last, compared, mismatches, seconds))
    for problem in problems:
        print("%s: FAIL %s" % (label, problem))
    return problems


def replay(arguments):
    if not os.path.isfile(arguments.model):
        raise Failure("replay model %s not found" % arguments.model)
    rows = read_record(arguments.ports)
    period, first, last = window_cycles(rows, arguments.window)
    if last >= MAX_CYCLES:
        raise Failure("window ends at cycle %d, the testbench holds %d" % (last, MAX_CYCLES))

    if not arguments.vcd.endswith(".vcd.gz"):
        raise Failure("dump %s should be named *.vcd.gz" % arguments.vcd)
    if os.path.exists(arguments.summary):
        os.remove(arguments.summary)
    memory = arguments.vcd[:-3] + ".memh"
    write_record(rows, last, memory)
    output, seconds, counts = simulate([arguments.model, "+record=" + memory, "+cycles=%d" % last,
                                        "+dump_from=%d" % first, "+half_period=%d" % (period // 2)],
                                       arguments.vcd, "tile replay")
    os.remove(memory)
    if summarize("tile replay", arguments.ports, arguments.window, period, first, last, output, seconds, counts,
                 arguments.vcd, arguments.summary):
        sys.exit(1)


def span_problems(path, begin, end):
    """What is wrong with a compressed dump that should span begin to end (ps)."""
    if not os.path.isfile(path):
        return ["no dump %s" % path]
    first = None
    last = None
    with gzip.open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"#"):
                last = int(line[1:])
                if first is None:
                    first = last
    if first is None:
        return ["dump %s holds no time stamp" % path]
    if first != begin or last != end:
        return ["dump spans %d to %d ps, the window is %d to %d ps" % (first, last, begin, end)]
    return []


def check(arguments):
    """A finished replay: passed, on the mode's window, and its dump spans that window."""
    values = {}
    with open(arguments.summary) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                values[words[0]] = words[1:]
    problems = []
    if values.get("result") != ["PASS"]:
        problems.append("replay %s did not pass" % arguments.summary)
    start_ns, end_ns = window_bounds(arguments.window)
    if values.get("window_ns") != ["%.3f" % start_ns, "%.3f" % end_ns]:
        problems.append("replay window %s ns, the mode's window is %.3f %.3f ns"
                        % (" ".join(values.get("window_ns", ["none"])), start_ns, end_ns))
    try:
        period = int(values["period_ps"][0])
        first, last = (int(word) for word in values["window_cycles"])
        vcd = values["vcd"][0]
    except (KeyError, IndexError, ValueError):
        raise Failure("summary %s is incomplete" % arguments.summary)
    problems.extend(span_problems(arguments.vcd or vcd, first * period, last * period))
    for problem in problems:
        print("tile replay: FAIL %s" % problem)
    if problems:
        sys.exit(1)
    print("tile replay: %s checked, window %.3f to %.3f ns, cycles %d to %d"
          % (arguments.vcd or vcd, start_ns, end_ns, first, last))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("build")
    maker.add_argument("--netlist", required=True)
    maker.add_argument("--liberty-dir", required=True)
    maker.add_argument("--sram-model", required=True)
    maker.add_argument("--work", required=True)
    maker.add_argument("--jobs", type=int, default=2)
    runner = commands.add_parser("run")
    runner.add_argument("--model", required=True)
    runner.add_argument("--ports", required=True)
    runner.add_argument("--window", required=True, help="the window as window.py prints it")
    runner.add_argument("--vcd", required=True)
    runner.add_argument("--summary", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--summary", required=True)
    checker.add_argument("--window", required=True, help="the mode's window as window.py prints it")
    checker.add_argument("--vcd", help="the dump to be annotated, if not the summary's own")
    arguments = parser.parse_args()
    try:
        if arguments.command == "build":
            build(arguments)
        elif arguments.command == "run":
            replay(arguments)
        else:
            check(arguments)
    except (Failure, OSError, ValueError) as error:
        sys.exit("tile replay: %s" % error)


if __name__ == "__main__":
    main()
