#!/usr/bin/env python3
"""Self-test of the gate-level checks: they pass on the tile netlist and fail on broken copies."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutate  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# case, check, mutation, expected result, text the failing report must hold
CASES = [
    ("scan-good", "scan", None, "PASS", None),
    ("scan-constant", "scan", "scan-constant", "FAIL", r"chain 0: .*(breaks|not seen)"),
    ("scan-skip", "scan", "scan-skip", "FAIL", r"chain 0: .*(forks|returns after)"),
    ("reset-good", "reset", None, "PASS", None),
    ("reset-hold", "reset", "reset-hold", "FAIL", r"^rs_valid .*FAIL$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    rows = []
    notes = []
    all_right = True
    for case, check, mutation, expected, evidence in CASES:
        started = time.time()
        netlist_path = arguments.tile_netlist
        change = "none"
        try:
            if mutation is not None:
                netlist_path = os.path.join(arguments.work, case + ".v")
                change = mutate.make(mutation, arguments.tile_netlist, arguments.liberty_dir, netlist_path)
        except (SystemExit, OSError) as error:
            change = "could not be made (%s)" % error
            netlist_path = None

        report_path = os.path.join(arguments.work, case + ".rpt")
        if os.path.exists(report_path):
            os.remove(report_path)
        got = "none"
        status = None
        report = ""
        if netlist_path is not None:
            script = "scan_shift.py" if check == "scan" else "reset_x.py"
            command = [sys.executable, os.path.join(HERE, script), "--level", "tile",
                       "--tile-netlist", netlist_path, "--liberty-dir", arguments.liberty_dir,
                       "--sram-model", arguments.sram_model, "--work", os.path.join(arguments.work, case),
                       "--report", report_path]
            if check == "scan":
                command += ["--jobs", str(arguments.jobs)]
            with open(os.path.join(arguments.work, case + ".log"), "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            if os.path.exists(report_path):
                with open(report_path) as handle:
                    report = handle.read()
                match = re.search(r"^RESULT (PASS|FAIL)$", report, re.M)
                got = match.group(1) if match else "none"

        right = got == expected and (status == 0) == (expected == "PASS")
        if right and evidence is not None and not re.search(evidence, report, re.M):
            right = False
            notes.append("%s: the report does not give the expected cause (%s)" % (case, evidence))
        all_right &= right
        rows.append((case, check, expected, got, "not run" if status is None else "exit %d" % status, "%.0f s" % (time.time() - started),
                     "ok" if right else "WRONG"))
        notes.append("%s: %s" % (case, change))
        for line in report.splitlines():
            if re.match(r"(chain 0:|0 +scan_in|FAULT|error:)", line):
                notes.append("  " + line)

    widths = [14, 6, 9, 5, 8, 6, 5]
    header = ("case", "check", "expected", "got", "status", "time", "")
    lines = ["Gate-level check self-test, mld_tile", "netlist    %s" % arguments.tile_netlist, ""]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.extend(notes)
    lines.append("cases %d, as expected %d" % (len(rows), sum(row[-1] == "ok" for row in rows)))
    lines.append("RESULT %s" % ("PASS" if all_right else "FAIL"))
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if all_right else 1)


if __name__ == "__main__":
    main()
