#!/usr/bin/env python3
"""Power report of the three bench modes, with the ratios to full load."""

import argparse
import math
import sys
from collections import defaultdict

# mode: (ratio limit, budget), both as fractions of full-load standard-cell power
TARGETS = {"idle": (0.15, 0.08), "half": (0.55, 0.54)}
FULL = "workload"


def read_figures(path):
    figures = defaultdict(dict)
    tiles = defaultdict(dict)
    setting = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] in ("netlist", "parasitics", "clock_tree"):
            setting[" ".join(words[:2]) if words[0] == "netlist" else words[0]] = " ".join(words[1 if words[0] != "netlist" else 2:])
            continue
        mode, name = words[0], words[1]
        if name == "tile":
            tiles[mode][words[2]] = float(words[3])
        elif name == "found":
            figures[mode][f"found {words[2]}"] = (int(words[3]), int(words[4]))
        elif name != "sram_instance":
            figures[mode][name] = float(words[2])
    return figures, tiles, setting


def read_window(path):
    window = {}
    for line in open(path):
        if not line.startswith("#"):
            break
        words = line.split()
        if words[1] == "window":
            window["start"], window["end"] = float(words[2]), float(words[3])
        elif words[1] == "clock":
            window["cycles"] = float(words[3])
    return window


def number(value):
    return isinstance(value, float) and math.isfinite(value) and value > 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--activity", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures, tiles, setting = read_figures(args.figures)
    windows = {}
    for item in args.activity:
        mode, path = item.split("=", 1)
        windows[mode] = read_window(path)

    # Standard-cell power of each mode in mW, split into tiles and top
    problems = []
    rows = {}
    for mode in windows:
        values = figures.get(mode, {})
        total = values.get("total")
        sram = values.get("sram")
        copies = tiles.get(mode, {})
        if not number(total) or sram is None or not math.isfinite(sram) or len(copies) != 8:
            problems.append(f"no power figures for {mode}")
            continue
        cells = (total - sram) * 1e3
        in_tiles = (sum(copies.values()) - sram) * 1e3
        rows[mode] = {"cells": cells, "tiles": in_tiles, "top": cells - in_tiles, "sram": sram * 1e3}
        if not number(cells) or not number(in_tiles) or not number(cells - in_tiles):
            problems.append(f"power of {mode} is not a positive number")

    full = rows.get(FULL, {}).get("cells")
    if not number(full):
        problems.append("no full-load power, so no ratio")

    lines = ["Homespun-MLD power at the typical corner", ""]
    lines.append(f"Top netlist     {setting.get('netlist top', '?')}")
    lines.append(f"Tile netlist    {setting.get('netlist tile', '?')}")
    lines.append(f"Parasitics      {setting.get('parasitics', '?')}")
    clock_tree = setting.get("clock_tree") == "1"
    lines.append(f"Clocks          {'propagated through the built tree' if clock_tree else 'ideal, no clock tree yet'}")
    lines.append("")
    lines.append("Standard-cell power (tiles and top) and SRAM power, in mW")
    lines.append("")
    lines.append(f"{'mode':10}{'cells':>10}{'tiles':>10}{'top':>10}{'SRAM':>10}{'ratio':>9}{'target':>9}{'budget':>9}  result")
    verdicts = []
    for mode, row in rows.items():
        ratio = row["cells"] / full if number(full) else float("nan")
        limit, budget = TARGETS.get(mode, (None, None))
        result = ""
        if limit is not None:
            result = "PASS" if ratio <= limit else "MISS"
            verdicts.append(f"{mode} {ratio:.1%} of full load, limit {limit:.0%}, budget {budget:.0%}: {result}")
        limit_text = f"{limit:.0%}" if limit is not None else "-"
        budget_text = f"{budget:.0%}" if budget is not None else "-"
        lines.append(f"{mode:10}{row['cells']:10.2f}{row['tiles']:10.2f}{row['top']:10.2f}{row['sram']:10.2f}"
                     f"{ratio:9.1%}{limit_text:>9}{budget_text:>9}  {result}")
    lines.append("")

    lines.append("Activity from the bench (annotated pins carry the dump's activity, the rest are propagated)")
    lines.append("")
    lines.append(f"{'mode':10}{'window ns':>20}{'cycles':>8}{'registers':>16}{'clock gates':>14}{'logic cells':>16}{'pins':>20}")
    for mode, window in windows.items():
        values = figures.get(mode, {})
        found = {kind: values.get(f"found {kind}", (0, 0)) for kind in ("registers", "clock_gates", "logic_cells")}
        annotated = values.get("pins_annotated", 0.0)
        total_pins = values.get("pins_total", 0.0)
        share = annotated / total_pins if total_pins else 0.0
        span = f"{window.get('start', 0):.1f}-{window.get('end', 0):.1f}"
        lines.append(f"{mode:10}{span:>20}{window.get('cycles', 0):8.0f}"
                     + "".join(f"{found[kind][0]:>9}/{found[kind][1]:<6}" for kind in found)
                     + f"{annotated:>10.0f} ({share:.1%})")
        registers, register_total = found["registers"]
        if register_total == 0 or registers < 0.95 * register_total:
            problems.append(f"{mode}: only {registers} of {register_total} registers annotated")
    lines.append("")
    lines.extend(verdicts)
    lines.extend(f"ERROR {problem}" for problem in problems)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
