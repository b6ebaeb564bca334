#!/usr/bin/env python3
"""Broken copies of a tile netlist for the self-test of the gate-level checks."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import scan_trace  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    pattern = re.compile(r"\s%s\s*\(" % re.escape(name))
    match = pattern.search(text)
    if match is None:
        raise SystemExit("mutate: instance %s not found" % name)
    end = text.index(");", match.end()) + 2
    return match.start(), end


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\((?:[^()]*)\)" % pin, ".%s(%s)" % (pin, net), statement)
    if count != 1:
        raise SystemExit("mutate: pin %s of %s not found" % (pin, name))
    return text[:start] + changed + text[end:]


def net_text(net):
    return net + " " if net.startswith("\\") else net


def driver_flop(design, module, net):
    """The flop whose output reaches a net backwards through buffers and inverters."""
    drivers = {}
    for instance in module.instances:
        description = design.cells.get(instance.cell)
        if description is None:
            continue
        for pin in description["outputs"]:
            for bit in instance.pins.get(pin, []):
                drivers[bit] = instance
    for _ in range(32):
        instance = drivers.get(net)
        if instance is None:
            raise SystemExit("mutate: nothing drives %s" % net)
        if design.is_scan_flop(instance.cell):
            return instance
        if design.buffer_polarity(instance.cell) is None:
            raise SystemExit("mutate: %s is driven by logic, not a flop" % net)
        net = instance.pins[design.cells[instance.cell]["inputs"][0]][0]
    raise SystemExit("mutate: no flop found behind %s" % net)


def make(kind, netlist_path, liberty_dir, out_path, output="rs_valid"):
    """Write the broken copy and return what was changed."""
    with open(netlist_path) as handle:
        text = handle.read()
    try:
        cells, modules = cell_models.generate([netlist_path], cell_models.liberty_files(liberty_dir),
                                              ["fakeregfile_128x64"], None)
    except cell_models.ModelError as error:
        raise SystemExit("mutate: %s" % error)
    design = scan_trace.Design(modules, cells)
    module = modules["mld_tile"]
    by_name = {instance.name: instance for instance in module.instances}

    if kind in ("scan-constant", "scan-skip"):
        flops, _, _ = design.trace("mld_tile", "scan_in", "scan_out")
        middle = len(flops) // 2
        victim = flops[middle]
        if kind == "scan-constant":
            text = reconnect(text, victim, "SI", "1'b0")
            message = "SI of %s (flop %d of %d) tied low" % (victim, middle + 1, len(flops))
        else:
            source = by_name[flops[middle - 10]]
            source_net = design.flop_outputs(source)[0][0]
            text = reconnect(text, victim, "SI", net_text(source_net))
            message = "SI of %s (flop %d of %d) taken from flop %d, skipping 9 flops" % (
                victim, middle + 1, len(flops), middle - 9)
    else:
        flop = driver_flop(design, module, output)
        own_output = design.flop_outputs(flop)[0][0]
        text = reconnect(text, flop.name, "D", net_text(own_output))
        message = "D of %s, the flop behind %s, fed from its own output instead of its reset logic" % (
            flop.name, output)

    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write(text)
    return message


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("scan-constant", "scan-skip", "reset-hold"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--output", default="rs_valid", help="port whose flop loses its reset")
    arguments = parser.parse_args()
    print("mutate: %s" % make(arguments.kind, arguments.netlist, arguments.liberty_dir, arguments.out,
                              arguments.output))


if __name__ == "__main__":
    main()
