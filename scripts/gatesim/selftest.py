#!/usr/bin/env python3
"""Self-test of the gate-level checks: they accept the tile netlist and refuse copies damaged on purpose.

The console shows one line a case, in which a damaged copy's refusal reads
"refused ... as expected", so that only a wrong outcome prints FAIL. The
report file also quotes, for each damaged copy, the lines of the check's own
report that give the expected cause."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutate  # noqa: E402
import scan_trace  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# case, check, damage, expected result of the check, text its report must hold
CASES = [
    ("scan-good", "scan", None, "PASS", None),
    ("scan-constant", "scan", "scan-constant", "FAIL", r"chain 0: .*(breaks|not seen)"),
    ("scan-skip", "scan", "scan-skip", "FAIL", r"chain 0: .*(forks|returns after)"),
    ("reset-good", "reset", None, "PASS", None),
    ("reset-hold", "reset", "reset-hold", "FAIL", r"^rs_valid .*FAIL$"),
]

# A check's verdict as the self-test names it
OUTCOME = {"PASS": "accepted", "FAIL": "refused", "none": "no verdict"}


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
    damages = []
    evidence_lines = []
    all_right = True
    for case, check, mutation, expected, evidence in CASES:
        started = time.time()
        netlist_path = arguments.tile_netlist
        change = "none"
        try:
            if mutation is not None:
                netlist_path = os.path.join(arguments.work, case + ".v")
                change = mutate.make(mutation, arguments.tile_netlist, arguments.liberty_dir, netlist_path)
        except (SystemExit, OSError, scan_trace.ChainError) as error:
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
            notes.append("%s: the check's report does not give the expected cause (%s)" % (case, evidence))
        all_right &= right
        if not right:
            notes.append("%s: not as expected, the check's report is %s and its log %s"
                         % (case, report_path, os.path.join(arguments.work, case + ".log")))
        rows.append((case, check, "as built" if mutation is None else "damaged", OUTCOME[expected], OUTCOME[got],
                     "not run" if status is None else "exit %d" % status, "%.0f s" % (time.time() - started),
                     "as expected" if right else "WRONG"))
        if mutation is not None:
            damages.append("%-14s %s" % (case, change))
            quoted = [line for line in report.splitlines() if re.match(r"(chain 0:|0 +scan_in|rs_valid |FAULT|error:)", line)]
            evidence_lines.append("%s (%s):" % (case, report_path))
            evidence_lines.extend("  | " + line for line in quoted or ["(no such line)"])

    widths = [14, 6, 9, 9, 10, 8, 6]
    header = ("case", "check", "input", "expected", "got", "status", "time", "outcome")
    summary = ["Gate-level check self-test, mld_tile", "netlist    %s" % arguments.tile_netlist,
               "Each check must accept the netlist as built and refuse each copy damaged on purpose.", ""]
    summary.append("  ".join(text.ljust(width) for text, width in zip(header, widths + [0])).rstrip())
    for row in rows:
        summary.append("  ".join(text.ljust(width) for text, width in zip(row, widths + [0])).rstrip())
    summary.append("")
    summary.append("Damaged copies")
    summary.extend("  " + line for line in damages)
    summary.extend(notes)
    ending = ["cases %d, as expected %d" % (len(rows), sum(row[-1] == "as expected" for row in rows)),
              "RESULT %s" % ("PASS" if all_right else "FAIL")]
    quoted = ["", "The checks' own report lines on the damaged copies (each refusal is the expected outcome)"]
    text = "\n".join(summary + quoted + evidence_lines + [""] + ending) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write("\n".join(summary + [""] + ending + ["report     %s" % arguments.report]) + "\n")
    sys.exit(0 if all_right else 1)


if __name__ == "__main__":
    main()
