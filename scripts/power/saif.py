#!/usr/bin/env python3
"""Activity file of the whole design in one mode, as SAIF from the gate-level dumps of the top and the tiles."""

import argparse
import gzip
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "gatesim"))
import netlist  # noqa: E402

SPECIAL = re.compile(r"([^A-Za-z0-9_])")
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
ESCAPE = re.compile(r"\\(.)")


class Failure(Exception):
    pass


def escaped(name):
    return SPECIAL.sub(r"\\\1", name)


def unescaped(name):
    return ESCAPE.sub(r"\1", name)


def opened(path, mode="rt", compressed=None):
    if compressed if compressed is not None else path.endswith(".gz"):
        return gzip.open(path, mode, compresslevel=3)
    return open(path, mode)


class Dump:
    """High time and toggles of every bit of every variable below a scope of a value-change dump."""

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope.split("/")
        self.variables = {}
        self.begin = None
        self.end = None
        self.read()

    def read(self):
        stack = []
        widths = {}
        scalars = {}
        value = {}
        since = {}
        high = {}
        toggles = {}
        time = None
        with opened(self.path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    depth = len(self.scope)
                    if stack[:depth] == self.scope and len(stack) <= depth + 1:
                        width, code, name = int(words[2]), words[3], words[4]
                        instance = stack[depth] if len(stack) > depth else ""
                        self.variables[(instance, name)] = (code, width)
                        if width == 1:
                            scalars[code] = [None, 0, 0, 0]
                        else:
                            widths[code] = width
                elif words[0] == "$enddefinitions":
                    break
            if not self.variables:
                raise Failure("no variable below scope %s in %s" % ("/".join(self.scope), self.path))

            # A scalar's state is its value, the time of its last change, its
            # high time and its toggles. A vector's values are kept as bit
            # strings, most significant first. The first time stamp opens the
            # window and the last one closes it.
            for line in stream:
                head = line[0]
                if head == "0" or head == "1":
                    state = scalars.get(line[1:].rstrip())
                    if state is None:
                        continue
                    if state[0] is None:
                        state[0] = head
                        state[1] = time
                    elif state[0] != head:
                        if state[0] == "1":
                            state[2] += time - state[1]
                        state[3] += 1
                        state[0] = head
                        state[1] = time
                    continue
                if head == "#":
                    time = int(line[1:])
                    if self.begin is None:
                        self.begin = time
                    continue
                if head == "b":
                    bits, code = line[1:].split()
                elif head in "xzXZ":
                    if line[1:].rstrip() in scalars:
                        raise Failure("%s: unknown value at %d ps" % (self.path, time))
                    continue
                elif head == "$" or line.isspace():
                    continue
                else:
                    raise Failure("%s: unexpected line %r" % (self.path, line[:40]))
                width = widths.get(code)
                if width is None:
                    continue
                if "x" in bits or "z" in bits or "X" in bits or "Z" in bits:
                    raise Failure("%s: unknown value at %d ps" % (self.path, time))
                bits = bits.rjust(width, "0")
                old = value.get(code)
                value[code] = bits
                if old is None:
                    since[code] = [time] * width
                    high[code] = [0] * width
                    toggles[code] = [0] * width
                    continue
                stamps = since[code]
                for position in range(width):
                    if old[position] != bits[position]:
                        if old[position] == "1":
                            high[code][position] += time - stamps[position]
                        toggles[code][position] += 1
                        stamps[position] = time
        if time is None:
            raise Failure("%s holds no time stamp" % self.path)
        self.end = time
        for code, bits in value.items():
            for position in range(len(bits)):
                if bits[position] == "1":
                    high[code][position] += self.end - since[code][position]
        for code, (bit, changed, high_time, count) in scalars.items():
            if bit is not None:
                high[code] = [high_time + (self.end - changed if bit == "1" else 0)]
                toggles[code] = [count]
        self.high = high
        self.toggles = toggles

    def bit(self, instance, name):
        """(high time, toggles) of one bit, named as in the netlist."""
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        variable = self.variables.get((instance, name))
        position = 0
        if variable is None and found:
            variable = self.variables.get((instance, found.group(1)))
            if variable is not None:
                position = variable[1] - 1 - int(found.group(2))
        if variable is None or variable[0] not in self.high or not 0 <= position < variable[1]:
            raise Failure("%s: no value for %s" % (self.path, "/".join(filter(None, (instance, name)))))
        return self.high[variable[0]][position], self.toggles[variable[0]][position]


def level_lines(dump, module, skip, duration, indent):
    """The module's ports, then every cell instance with its connected pins, as SAIF lines."""

    def entry(instance, name):
        high, toggles = dump.bit(instance, name)
        return "(%s (T0 %d) (T1 %d) (TX 0) (TC %d) (IG 0))" % (escaped(name), duration - high, high, toggles)

    lines = ["%s(NET" % indent]
    for port in module.ports:
        lines.extend("%s  %s" % (indent, entry("", bit)) for bit in module.port_bits(port))
    lines.append("%s)" % indent)
    for instance in module.instances:
        name = instance.name.lstrip("\\")
        pins = []
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) == 1:
                pins.append(pin)
            else:
                pins.extend("%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1))
        if name in skip or not pins:
            continue
        lines.append("%s(INSTANCE %s" % (indent, escaped(name)))
        lines.append("%s  (NET" % indent)
        lines.extend("%s    %s" % (indent, entry(name, pin)) for pin in pins)
        lines.append("%s  )" % indent)
        lines.append("%s)" % indent)
    return lines


def write(arguments):
    netlists = {}

    def module(path, design):
        if path not in netlists:
            netlists[path] = netlist.read([path])
        if design not in netlists[path]:
            raise Failure("module %s not in %s" % (design, path))
        return netlists[path][design]

    top_vcd, top_scope, top_netlist = arguments.top
    top = Dump(top_vcd, top_scope)
    duration = top.end - top.begin
    if duration <= 0:
        raise Failure("%s spans no time" % top_vcd)
    top_module = module(top_netlist, arguments.design)
    parts = []
    for name, path, scope, part_netlist in arguments.instance:
        cells = [instance.cell for instance in top_module.instances if instance.name.lstrip("\\") == name]
        if len(cells) != 1:
            raise Failure("no instance %s in %s" % (name, top_netlist))
        dump = Dump(path, scope)
        if (dump.begin, dump.end) != (top.begin, top.end):
            raise Failure("%s spans %d to %d ps, %s spans %d to %d ps"
                          % (path, dump.begin, dump.end, top_vcd, top.begin, top.end))
        parts.append((name, dump, module(part_netlist, cells[0])))

    lines = [
        "(SAIFILE",
        "(SAIFVERSION \"2.0\")",
        "(DIRECTION \"backward\")",
        "(DESIGN \"%s\")" % arguments.design,
        "(PROGRAM_NAME \"scripts/power/saif.py\")",
        "(DIVIDER / )",
        "(TIMESCALE 1 ps)",
        "(DURATION %d)" % duration,
        "(INSTANCE %s" % escaped(arguments.design),
    ]
    lines.extend(level_lines(top, top_module, {name for name, _, _ in parts}, duration, "  "))
    for name, dump, part in parts:
        lines.append("  (INSTANCE %s" % escaped(name))
        lines.extend(level_lines(dump, part, set(), duration, "    "))
        lines.append("  )")
    lines.append(")")
    lines.append(")")
    part = arguments.out + ".part"
    with opened(part, "wt", arguments.out.endswith(".gz")) as out:
        out.write("\n".join(lines) + "\n")
    os.replace(part, arguments.out)
    print("saif: %s, %d ps from %d ps, %d instances below the top from their own dumps"
          % (arguments.out, duration, top.begin, len(parts)))


def tokens(stream):
    for line in stream:
        yield from TOKEN.findall(line)


def pins(arguments):
    """Pin activities of instances of an activity file: their own ports and the pins of the cells below them."""
    scopes = {tuple(scope.split("/")): out for scope, out in arguments.list}
    header = {}
    rows = {scope: [] for scope in scopes}
    frames = []
    opening = False
    with opened(arguments.saif) as stream:
        for token in tokens(stream):
            if token == "(":
                opening = True
                continue
            if opening:
                opening = False
                parent = frames[-1][0] if frames else None
                if parent in ("NET", "PORT"):
                    frames.append(["ENTRY", unescaped(token), {}])
                elif parent == "ENTRY":
                    frames.append(["FIELD", token, []])
                else:
                    frames.append([token, None, []])
                continue
            if token == ")":
                kind, name, content = frames.pop()
                if kind == "FIELD":
                    frames[-1][2][name] = int(content[0])
                elif kind == "ENTRY":
                    path = tuple(frame[1] for frame in frames if frame[0] == "INSTANCE")
                    for depth in (len(path), len(path) - 1):
                        if path[:depth] in scopes:
                            rows[path[:depth]].append(("/".join(path[depth:] + (name,)), content))
                elif kind in ("DURATION", "TIMESCALE"):
                    header[kind] = content
                continue
            frame = frames[-1]
            if frame[0] == "INSTANCE" and frame[1] is None and not token.startswith('"'):
                frame[1] = unescaped(token)
            else:
                frame[2].append(token)
    if frames or opening:
        raise Failure("%s ends inside a group" % arguments.saif)
    if "DURATION" not in header or header.get("TIMESCALE") not in (["1", "ps"], ["1ps"]):
        raise Failure("%s has no duration in ps" % arguments.saif)
    duration = int(header["DURATION"][0])
    for scope, out_path in scopes.items():
        name = "/".join(scope)
        if not rows[scope]:
            raise Failure("no activity below %s in %s" % (name, arguments.saif))
        with open(out_path, "w") as out:
            out.write("# activity %s %s\n" % (arguments.saif, name))
            for pin, fields in rows[scope]:
                out.write("%s %.6g %.6f\n" % (pin, fields["TC"] / (duration * 1e-12), fields["T1"] / duration))
        print("saif: %d pin activities of %s from %s" % (len(rows[scope]), name, arguments.saif))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--design", required=True)
    writer.add_argument("--top", nargs=3, required=True, metavar=("VCD", "SCOPE", "NETLIST"))
    writer.add_argument("--instance", nargs=4, action="append", default=[],
                        metavar=("NAME", "VCD", "SCOPE", "NETLIST"),
                        help="an instance of the top whose activity comes from a dump of its own")
    writer.add_argument("--out", required=True)
    lister = commands.add_parser("pins")
    lister.add_argument("--saif", required=True)
    lister.add_argument("--list", nargs=2, action="append", required=True, metavar=("SCOPE", "OUT"),
                        help="instance path from the design, such as mld_top/tiles[0].tile, and its pin list")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
        else:
            pins(arguments)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit("saif: FAIL %s" % error)


if __name__ == "__main__":
    main()
