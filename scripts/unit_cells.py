#!/usr/bin/env python3
"""Cells per unit of a synthesized netlist, for the cell table of the integration notes."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gatesim"))
import liberty  # noqa: E402
import netlist  # noqa: E402

INDEX = re.compile(r"\[\d+\]")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def public(name):
    return not re.match(r"^_\d+_(\[\d+\])?$", name)


def cell_pins(paths, wanted):
    """{cell: (outputs, is_flop)} from Liberty, bus pins included."""
    cells, _ = liberty.read_cells(paths, wanted)
    missing = set(wanted) - set(cells)
    if missing:
        raise SystemExit("unit cells: no Liberty for %s" % ", ".join(sorted(missing)))
    pins = {}
    for name, cell in cells.items():
        outputs = set()
        for group in cell.find("pin") + cell.find("bus"):
            if group.attributes.get("direction") == "output":
                outputs.update(group.arguments)
        pins[name] = (outputs, bool(cell.find("ff")))
    return pins


# Leaf cells
#
# A hierarchical netlist gives each cell the path of its module instance.
# In a flat one every cell sits in the top module and keeps only the path
# that its own name or its output net carries.
def leaf_cells(modules, top, macros):
    leaves = []

    def walk(module, path):
        for instance in module.instances:
            if instance.cell in modules and instance.cell not in macros:
                walk(modules[instance.cell], path + unescape(instance.name).split("."))
            else:
                leaves.append((path, instance))

    if top not in modules:
        raise SystemExit("unit cells: module %s not found" % top)
    walk(modules[top], [])
    return leaves


def name_path(name):
    name = FLOP_SUFFIX.sub("", unescape(name))
    parts = name.split(".")
    return parts if len(parts) > 1 else []


def unit_of(parts):
    if len(parts) < 2:
        return ("top level", "")
    return (INDEX.sub("", parts[0]), INDEX.sub("", parts[1]) if len(parts) > 2 else "")


# Cells of a flat netlist whose names carry no path are charged to the unit
# that most of their loads belong to, nearest loads first.
def attribute(leaves, pins):
    units = [None] * len(leaves)
    sinks = defaultdict(list)
    outputs = []
    for index, (path, instance) in enumerate(leaves):
        cell_outputs = pins[instance.cell][0] if instance.cell in pins else set()
        driven = []
        for pin, bits in instance.pins.items():
            if pin in cell_outputs:
                driven.extend(bits)
            else:
                for bit in bits:
                    sinks[bit].append(index)
        outputs.append(driven)
        if path:
            units[index] = unit_of(path + ["cell"])
            continue
        if public(unescape(instance.name)):
            units[index] = unit_of(name_path(instance.name))
            continue
        for bit in driven:
            if public(unescape(bit)):
                units[index] = unit_of(name_path(bit))
                break

    changed = True
    while changed:
        changed = False
        for index, unit in enumerate(units):
            if unit is not None:
                continue
            votes = Counter(units[sink] for bit in outputs[index] for sink in sinks[bit] if units[sink] is not None)
            if votes:
                units[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                changed = True
    return [unit if unit is not None else ("unattributed", "") for unit in units]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="glob of Liberty files")
    parser.add_argument("--macro", action="append", default=[], help="hardened block counted apart")
    arguments = parser.parse_args()

    # Yosys attributes are dropped first, since the reader takes OpenROAD's netlists
    with open(arguments.netlist) as handle:
        text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
    modules = netlist.Parser(text).modules()
    leaves = leaf_cells(modules, arguments.top, set(arguments.macro))
    if not leaves:
        raise SystemExit("unit cells: %s holds no cells" % arguments.top)
    liberty_paths = sorted(path for pattern in arguments.liberty for path in glob.glob(pattern))
    if not liberty_paths:
        raise SystemExit("unit cells: no Liberty file matches %s" % " ".join(arguments.liberty))
    wanted = {instance.cell for _, instance in leaves if instance.cell not in arguments.macro}
    pins = cell_pins(liberty_paths, wanted)
    units = attribute(leaves, pins)

    # Buffers and ties are left out of the logic count, as in sign-off's size check
    totals = defaultdict(Counter)
    for (path, instance), unit in zip(leaves, units):
        cell = instance.cell
        if cell in arguments.macro:
            totals[unit]["macros"] += 1
            continue
        totals[unit]["cells"] += 1
        if not re.match(r"^(BUF|HB\d|TIE)", cell):
            totals[unit]["logic"] += 1
        if pins[cell][1]:
            totals[unit]["flops"] += 1

    print("%-32s %8s %8s %8s %7s" % ("unit", "cells", "logic", "flops", "macros"))
    for name in sorted({unit[0] for unit in totals}):
        rows = sorted(unit for unit in totals if unit[0] == name)
        whole = sum((totals[unit] for unit in rows), Counter())
        print("%-32s %8d %8d %8d %7d" % (name, whole["cells"], whole["logic"], whole["flops"], whole["macros"]))
        if len(rows) > 1:
            for unit in rows:
                counts = totals[unit]
                print("  %-30s %8d %8d %8d %7d" % (unit[1] or "(own)", counts["cells"], counts["logic"],
                                                    counts["flops"], counts["macros"]))
    grand = sum(totals.values(), Counter())
    print("%-32s %8d %8d %8d %7d" % ("total", grand["cells"], grand["logic"], grand["flops"], grand["macros"]))


if __name__ == "__main__":
    main()
