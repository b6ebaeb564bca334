#!/usr/bin/env python3
"""Scan shift simulation of every chain of mld_tile or mld_top on its gate-level netlist."""

import argparse
import os
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import harness  # noqa: E402
import scan_trace  # noqa: E402
from harness import Failure, run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MAX_CYCLES = 65536


def tool_version(command):
    try:
        output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    except OSError:
        return "unknown"
    return output.splitlines()[0].strip() if output else "unknown"


def chains_of(level):
    if level == "tile":
        return "mld_tile", [("scan_in", "scan_out")]
    return "mld_top", [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(10)]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    harness.add_level_arguments(parser)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    top_name, ports = chains_of(arguments.level)
    lines = []
    rows = []
    result = "FAIL"
    try:
        netlists = harness.level_netlists(arguments)
        [verilator] = harness.find_tools("verilator")
        os.makedirs(arguments.work, exist_ok=True)

        models = os.path.join(arguments.work, "cells.v")
        cells, modules = harness.write_models(netlists, arguments.liberty_dir, ["fakeregfile_128x64"], models)
        if top_name not in modules:
            raise Failure("module %s not in %s" % (top_name, ", ".join(netlists)))
        design = scan_trace.Design(modules, cells)

        # chains from the netlist
        all_flops = design.scan_flops(top_name)
        chains = []
        for scan_in, scan_out in ports:
            chain = {"in": scan_in, "out": scan_out, "flops": None, "error": None}
            try:
                flops, inversion, inversions = design.trace(top_name, scan_in, scan_out)
                chain.update(flops=flops, inversion=inversion, inversions=inversions,
                             tiles=design.tiles_on(flops), clocks=design.chain_clocks(top_name, flops))
            except scan_trace.ChainError as error:
                chain["error"] = str(error)
            chains.append(chain)
        traced = [len(chain["flops"]) for chain in chains if chain["flops"] is not None]
        fallback = max(traced) if traced else len(all_flops)
        for chain in chains:
            chain["expected"] = len(chain["flops"]) if chain["flops"] is not None else fallback
            chain["pattern_bits"] = chain["expected"] + arguments.margin
        cycles = max(chain["expected"] + chain["pattern_bits"] for chain in chains) + arguments.margin
        if cycles > MAX_CYCLES:
            raise Failure("%d shift cycles exceed the testbench's %d" % (cycles, MAX_CYCLES))

        # pattern, one row a cycle, chain 0 in the last column
        generator = random.Random(arguments.seed)
        streams = ["".join(str(generator.getrandbits(1)) for _ in range(cycles)) for _ in chains]
        pattern_path = os.path.join(arguments.work, "pattern.txt")
        with open(pattern_path, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(streams[k][cycle] for k in reversed(range(len(chains)))) + "\n")

        # Two-state simulation, because Icarus takes about 17 minutes for the
        # tile's shift alone; the pattern check needs no X.
        testbench = os.path.join(HERE, "scan_%s_tb.v" % arguments.level)
        object_dir = os.path.join(arguments.work, "obj")
        build_time = harness.verilator_build(verilator, ["-I" + HERE], "scan_%s_tb" % arguments.level, object_dir,
                                             "shift", [testbench, models] + netlists + [arguments.sram_model],
                                             arguments.jobs, os.path.join(arguments.work, "build.log"))

        capture_path = os.path.join(arguments.work, "capture.txt")
        if os.path.exists(capture_path):
            os.remove(capture_path)
        shift_started = time.time()
        run([os.path.join(object_dir, "shift"), "+pattern=" + pattern_path, "+capture=" + capture_path,
             "+cycles=%d" % cycles, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed],
            os.path.join(arguments.work, "shift.log"))
        shift_time = time.time() - shift_started
        with open(capture_path) as handle:
            captured = [line.strip() for line in handle if line.strip()]
        if len(captured) != cycles or any(len(row) != len(chains) for row in captured):
            raise Failure("capture has %d rows, %d expected" % (len(captured), cycles))

        # where the pattern comes back, and with which polarity
        for k, chain in enumerate(chains):
            column = len(chains) - 1 - k
            observed = "".join(row[column] for row in captured)
            sent = streams[k][:chain["pattern_bits"]]
            straight = observed.find(sent)
            inverted = observed.find(invert(sent))
            found = [(delay, polarity) for delay, polarity in ((straight, 0), (inverted, 1)) if delay >= 0]
            chain["measured"] = min(found) if found else None
            problems = []
            if chain["error"]:
                problems.append(chain["error"])
            if chain["measured"] is None:
                expected = chain["expected"]
                window = observed[expected:expected + len(sent)]
                wrong = sum(1 for a, b in zip(window, sent) if a != b)
                problems.append("pattern not seen at scan_out; at delay %d, %d of %d bits differ (%d unknown)"
                                % (expected, min(wrong, len(sent) - wrong), len(sent), window.count("x")))
            elif chain["flops"] is not None:
                delay, polarity = chain["measured"]
                if delay != len(chain["flops"]):
                    problems.append("pattern returns after %d cycles, the chain has %d flops"
                                    % (delay, len(chain["flops"])))
                if polarity != chain["inversion"]:
                    names = ("straight", "inverted")
                    problems.append("pattern returns %s, the netlist gives %s"
                                    % (names[polarity], names[chain["inversion"]]))
            chain["problems"] = problems

        for k, chain in enumerate(chains):
            polarity = "-"
            if chain["flops"] is not None:
                polarity = "inverting" if chain["inversion"] else "straight"
            measured = "none"
            if chain["measured"] is not None:
                measured = "%d %s" % (chain["measured"][0], "inverting" if chain["measured"][1] else "straight")
            through = ", ".join(chain.get("tiles") or []) or "own flops"
            rows.append((str(k), chain["in"], through, "/".join(chain.get("clocks") or ["-"]),
                         str(len(chain["flops"])) if chain["flops"] is not None else "-",
                         str(chain.get("inversions", "-")), polarity, measured,
                         "PASS" if not chain["problems"] else "FAIL"))

        on_chains = sum(len(chain["flops"] or []) for chain in chains)
        failed = [chain for chain in chains if chain["problems"]]
        lines.append("simulator  %s, two-state, flops start random (seed %d)" % (tool_version([verilator, "--version"]),
                                                                                 arguments.seed))
        lines.append("shift      %d cycles at 100 MHz, scan_en high, resets inactive, other inputs low" % cycles)
        lines.append("pattern    pseudo-random, chain length + %d bits on every chain" % arguments.margin)
        lines.append("")
        widths = [5, 11, 14, 8, 6, 10, 9, 19, 6]
        header = ("chain", "scan input", "through", "clock", "flops", "inversions", "parity", "returned after",
                  "result")
        lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        for row in rows:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append("")
        for k, chain in enumerate(chains):
            for problem in chain["problems"]:
                lines.append("chain %d: %s" % (k, problem))
        lines.append("scan flops %d, on the traced chains %d" % (len(all_flops), on_chains))
        lines.append("chains %d, passed %d, failed %d" % (len(chains), len(chains) - len(failed), len(failed)))
        lines.append("time       build %.0f s, shift %.1f s" % (build_time, shift_time))
        result = "PASS" if not failed else "FAIL"
    except Failure as error:
        lines.append("error: %s" % error)
    except (OSError, SyntaxError, KeyError, ValueError, IndexError) as error:
        lines.append("error: %s: %s" % (type(error).__name__, error))

    harness.write_report("Scan shift, %s" % top_name, arguments, lines, result)


if __name__ == "__main__":
    main()
