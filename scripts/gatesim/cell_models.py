#!/usr/bin/env python3
"""Zero-delay four-state Verilog models of the standard cells a netlist uses, from Liberty."""

import argparse
import glob
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402


def describe(cell):
    name = cell.arguments[0]
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.arguments:
            pins[pin_name] = pin
    if cell.find("bus"):
        raise ValueError("%s: bus pins are not supported" % name)

    signal_pins = {pin_name: pin for pin_name, pin in pins.items()
                   if pin.attributes.get("direction") in ("input", "output", "inout")}
    description = {
        "inputs": sorted(p for p, pin in signal_pins.items() if pin.attributes["direction"] == "input"),
        "outputs": sorted(p for p, pin in signal_pins.items() if pin.attributes["direction"] == "output"),
        "functions": {},
    }
    if any(pin.attributes["direction"] == "inout" for pin in signal_pins.values()):
        raise ValueError("%s: inout pins are not supported" % name)
    for pin_name in description["outputs"]:
        pin = signal_pins[pin_name]
        if "three_state" in pin.attributes:
            raise ValueError("%s: three-state output %s is not supported" % (name, pin_name))

    flops = cell.find("ff")
    latches = cell.find("latch")
    gating = cell.attributes.get("clock_gating_integrated_cell")

    if gating is not None:
        # The statetable form is awkward to translate, so the clock gate gets
        # its latch behaviour written out by hand below.
        if not gating.startswith("latch_posedge"):
            raise ValueError("%s: clock gate style %s is not supported" % (name, gating))
        roles = {}
        for pin_name, pin in signal_pins.items():
            for role in ("clock", "enable", "test", "out"):
                if pin.attributes.get("clock_gate_%s_pin" % role) == "true":
                    roles[role] = pin_name
        if "clock" not in roles or "enable" not in roles or "out" not in roles:
            raise ValueError("%s: clock gate pins not found" % name)
        description["kind"] = "icg"
        description["icg"] = roles
        return description

    if cell.find("statetable"):
        raise ValueError("%s: statetable cells other than clock gates are not supported" % name)
    if len(flops) + len(latches) > 1:
        raise ValueError("%s: more than one storage group" % name)

    if flops:
        group = flops[0]
        for attribute in ("clear", "preset"):
            if attribute in group.attributes:
                raise ValueError("%s: asynchronous %s is not supported" % (name, attribute))
        description["kind"] = "ff"
        description["state"] = group.arguments
        description["clock"] = liberty.parse_function(group.attributes["clocked_on"])
        description["next_state"] = liberty.parse_function(group.attributes["next_state"])
    elif latches:
        group = latches[0]
        for attribute in ("clear", "preset"):
            if attribute in group.attributes:
                raise ValueError("%s: asynchronous %s is not supported" % (name, attribute))
        description["kind"] = "latch"
        description["state"] = group.arguments
        description["enable"] = liberty.parse_function(group.attributes["enable"])
        description["data_in"] = liberty.parse_function(group.attributes["data_in"])
    elif description["outputs"]:
        description["kind"] = "comb"
    else:
        description["kind"] = "empty"

    for pin_name in description["outputs"]:
        function = signal_pins[pin_name].attributes.get("function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin_name))
        description["functions"][pin_name] = liberty.parse_function(function)
    return description


def verilog(name, description):
    ports = description["outputs"] + description["inputs"]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    lines += ["  output %s;" % pin for pin in description["outputs"]]
    lines += ["  input %s;" % pin for pin in description["inputs"]]
    kind = description["kind"]

    if kind == "icg":
        roles = description["icg"]
        opening = roles["enable"] if "test" not in roles else "%s | %s" % (roles["enable"], roles["test"])
        lines += [
            "  reg latched;",
            "  wire opening = %s;" % opening,
            "",
            "  // transparent while the clock is low, X while the clock is unknown",
            "  always @(%s or opening)" % roles["clock"],
            "    if (%s === 1'b0)" % roles["clock"],
            "      latched = opening;",
            "    else if (%s !== 1'b1 && latched !== opening)" % roles["clock"],
            "      latched = 1'bx;",
            "",
            "  assign %s = %s & latched;" % (roles["out"], roles["clock"]),
        ]

    elif kind == "ff":
        state, complement = description["state"]
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (complement, state),
            "  wire clock = %s;" % liberty.to_verilog(description["clock"]),
            "  wire next_state = %s;" % liberty.to_verilog(description["next_state"]),
            "",
            "  // An edge from or to X keeps the state only where it equals the next state.",
            "  always @(posedge clock)",
            "    if (clock === 1'b1)",
            "      %s <= next_state;" % state,
            "    else if (%s !== next_state)" % state,
            "      %s <= 1'bx;" % state,
            "",
        ]
        for pin in description["outputs"]:
            lines.append("  assign %s = %s;" % (pin, liberty.to_verilog(description["functions"][pin])))

    elif kind == "latch":
        state, complement = description["state"]
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (complement, state),
            "  wire enable = %s;" % liberty.to_verilog(description["enable"]),
            "  wire data_in = %s;" % liberty.to_verilog(description["data_in"]),
            "",
            "  always @(enable or data_in)",
            "    if (enable === 1'b1)",
            "      %s = data_in;" % state,
            "    else if (enable !== 1'b0 && %s !== data_in)" % state,
            "      %s = 1'bx;" % state,
            "",
        ]
        for pin in description["outputs"]:
            lines.append("  assign %s = %s;" % (pin, liberty.to_verilog(description["functions"][pin])))

    elif kind == "comb":
        for pin in description["outputs"]:
            lines.append("  assign %s = %s;" % (pin, liberty.to_verilog(description["functions"][pin])))

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class ModelError(Exception):
    pass


def liberty_files(directory):
    """Typical-corner Liberty files of the platform; the functions are the same at every corner."""
    if not os.path.isdir(directory):
        raise ModelError("Liberty directory %s not found" % directory)
    paths = sorted(glob.glob(os.path.join(directory, "*_TT_*.lib")) + glob.glob(os.path.join(directory, "*_TT_*.lib.gz")))
    if not paths:
        raise ModelError("no typical-corner Liberty files in %s" % directory)
    return paths


def generate(netlist_paths, liberty_paths, external, out_path, json_path=None):
    for path in netlist_paths + liberty_paths:
        if not os.path.isfile(path):
            raise ModelError("%s not found" % path)
    modules = netlist.read(netlist_paths)
    wanted = sorted(netlist.cells_used(modules) - set(external))
    cells, sources = liberty.read_cells(liberty_paths, wanted)
    missing = [name for name in wanted if name not in cells]
    if missing:
        raise ModelError("no Liberty definition for %s" % ", ".join(missing))
    descriptions = {}
    try:
        for name in wanted:
            descriptions[name] = describe(cells[name])
    except (ValueError, KeyError, SyntaxError) as error:
        raise ModelError(str(error))

    if out_path is not None:
        os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
        libraries = sorted(set(os.path.basename(sources[name]) for name in wanted))
        with open(out_path, "w") as handle:
            handle.write("// Generated by scripts/gatesim/cell_models.py, do not edit.\n")
            handle.write("// Functional zero-delay models of %d cells from %s\n\n"
                         % (len(wanted), ", ".join(libraries)))
            for name in wanted:
                handle.write(verilog(name, descriptions[name]))
                handle.write("\n")
    if json_path is not None:
        with open(json_path, "w") as handle:
            json.dump(descriptions, handle, indent=1, sort_keys=True)
    return descriptions, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--external", action="append", default=[],
                        help="cell modelled elsewhere, such as a memory macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        descriptions, _ = generate(arguments.netlist, liberty_files(arguments.liberty_dir), arguments.external,
                                   arguments.out, arguments.json)
    except ModelError as error:
        sys.exit("cell models: %s" % error)
    print("cell models: %d cells written to %s" % (len(descriptions), arguments.out))


if __name__ == "__main__":
    main()
