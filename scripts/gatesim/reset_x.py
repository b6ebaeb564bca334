#!/usr/bin/env python3
"""Four-state reset simulation of mld_tile or mld_top from an unknown start, in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import harness  # noqa: E402
from harness import Failure, run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# What each level's testbench holds its outputs to after the minimum reset
RULES = {
    "tile": [
        ("rs_valid", "control", 1, "known and low after the reset"),
        ("lc_valid", "control", 1, "known and low after the reset"),
        ("fd_free", "control", 8, "all 8 bits known after the reset"),
    ],
    "top": [
        ("dec_valid", "control", 1, "known and low after rst_n ends"),
        ("reg_ack", "control", 1, "known from 22 ns on, high only for a request"),
        ("reg_rdata", "data", 32, "all 32 bits known while reg_ack is high"),
        ("reads", "port", 0, "reset values read back through the port"),
    ],
}

ALLOWED = {
    "tile": "rs_seq, rs_mark, rs_data, lc_row and lc_data may be unknown while their valid is low",
    "top": "dec_data may be unknown while dec_valid is low, reg_rdata while reg_ack is low",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    harness.add_level_arguments(parser)
    arguments = parser.parse_args()

    top_name = "mld_%s" % arguments.level
    lines = []
    result = "FAIL"
    try:
        netlists = harness.level_netlists(arguments)
        compiler, simulator = harness.find_tools("iverilog", "vvp")
        os.makedirs(arguments.work, exist_ok=True)

        models = os.path.join(arguments.work, "cells.v")
        harness.write_models(netlists, arguments.liberty_dir, ["fakeregfile_128x64"], models)

        testbench = os.path.join(HERE, "reset_%s_tb.v" % arguments.level)
        image = os.path.join(arguments.work, "reset.vvp")
        if os.path.exists(image):
            os.remove(image)
        started = time.time()
        run([compiler, "-g2012", "-I" + HERE, "-o", image, "-s", "reset_%s_tb" % arguments.level, testbench,
             models] + netlists + [arguments.sram_model],
            os.path.join(arguments.work, "compile.log"))
        compile_time = time.time() - started
        started = time.time()
        output = run([simulator, "-n", image], os.path.join(arguments.work, "simulate.log"))
        simulate_time = time.time() - started

        if "DONE" not in output.split():
            raise Failure("the simulation ended early (%s)" % os.path.join(arguments.work, "simulate.log"))
        checks = {name: (int(samples), int(faults))
                  for name, samples, faults in re.findall(r"^CHECK (\S+) (\d+) (\d+)$", output, re.M)}
        unknown = re.findall(r"^UNKNOWN (\S+) (\d+)(.*)$", output, re.M)
        settled = re.findall(r"^SETTLED (\S+) (\d+)(.*)$", output, re.M)
        start = re.search(r"^START unknown (\d+) of (\d+)$", output, re.M)
        faults = re.findall(r"^FAULT .*$", output, re.M)
        reads = re.findall(r"^READ .*$", output, re.M)
        values = re.findall(r"^VALUE .*$", output, re.M)

        lines.append("simulator  %s, four-state, zero delay, no flop or SRAM word initialized"
                     % subprocess.run([compiler, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                      text=True).stdout.splitlines()[0].strip())
        lines.extend(line.replace("RESET ", "reset      ", 1) for line in re.findall(r"^RESET .*$", output, re.M))
        if start:
            lines.append("start      %s of %s output bits unknown before the first clock edge"
                         % (start.group(1), start.group(2)))
        lines.append("")
        widths = [10, 8, 46, 8, 6, 6]
        header = ("output", "kind", "rule", "samples", "faults", "result")
        lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        failed = []
        for name, kind, bits, rule in RULES[arguments.level]:
            samples, count = checks.get(name, (0, 0))
            verdict = "PASS" if name in checks and samples > 0 and count == 0 else "FAIL"
            if verdict == "FAIL":
                failed.append(name)
            lines.append("  ".join(text.ljust(width) for text, width in
                                   zip((name, kind, rule, str(samples), str(count), verdict), widths)).rstrip())
        lines.append("")
        for name, edges, unit in settled:
            lines.append("%-10s known from rising edge %d of %s" % (name, int(edges) + 1, unit.strip() or "clk"))
        for line in values:
            lines.append("%-10s ends at %s" % tuple(line.split()[1:3]))
        for line in reads:
            address, value, _, expected = line.split()[1:5]
            lines.append("read       0x%s returns 0x%s, reset value 0x%s" % (address, value, expected))
        lines.append("allowed    %s" % ALLOWED[arguments.level])
        for name, count, rest in unknown:
            lines.append("%-10s unknown in %s samples%s" % (name, count, ", now " + rest.strip() if rest.strip() else ""))
        for line in faults[:20]:
            lines.append(line)
        if start is None or int(start.group(1)) == 0:
            failed.append("start")
            lines.append("error: the outputs were known before any clock edge, so the start was not unknown")
        outputs = [(name, bits) for name, _, bits, _ in RULES[arguments.level] if bits]
        lines.append("outputs checked %d (%d bits): %s" % (len(outputs), sum(bits for _, bits in outputs),
                                                          ", ".join(name for name, _ in outputs)))
        lines.append("checks %d, failed %d" % (len(RULES[arguments.level]), len(failed)))
        lines.append("time       compile %.0f s, simulate %.0f s" % (compile_time, simulate_time))
        result = "PASS" if not failed else "FAIL"
    except Failure as error:
        lines.append("error: %s" % error)
    except (OSError, ValueError, IndexError) as error:
        lines.append("error: %s: %s" % (type(error).__name__, error))

    harness.write_report("Four-state reset, %s" % top_name, arguments, lines, result)


if __name__ == "__main__":
    main()
