#!/usr/bin/env python3
"""Self-test of the power check: each damaged input must be refused, and the undamaged ones accepted.

The console shows one line a case, in which a damaged input's refusal reads
"refused ... as expected", so that only a wrong outcome prints FAIL or an
error. The report file also quotes the refusal from each case's log."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "gatesim"))
import netlist  # noqa: E402

SHIFT_CYCLES = 100


def swap_output_cell(source, target, design, port):
    """Copy of a netlist whose cell driving port is swapped between buffer and inverter."""
    with open(source) as handle:
        text = handle.read()
    module = netlist.Parser(text).modules()[design]
    driver = next((instance for instance in module.instances if port in instance.pins.get("Y", [])), None)
    if driver is None:
        raise SystemExit("selftest: no cell drives %s" % port)
    found = re.match(r"^(BUF|INV)x\w+?_(ASAP7_75t_\w+)$", driver.cell)
    if found is None:
        raise SystemExit("selftest: %s drives %s, neither buffer nor inverter" % (driver.cell, port))
    swapped = "%sx2_%s" % ("INV" if found.group(1) == "BUF" else "BUF", found.group(2))
    statement = re.compile(r"(\n\s*)%s(\s+%s\s*\()" % (re.escape(driver.cell), re.escape(driver.name)))
    text, count = statement.subn(r"\g<1>%s\g<2>" % swapped, text)
    if count != 1:
        raise SystemExit("selftest: instance %s not found once" % driver.name)
    with open(target, "w") as handle:
        handle.write(text)
    return "%s %s -> %s (drives %s)" % (driver.name, driver.cell, swapped, port)


def flip_tile_input(source, target, window, tile=3, bit=103):
    """Copies of the tiles' port records with one recorded input bit of one tile flipped in the window's middle."""
    values = [float(value) * 1000.0 for value in re.findall(r"=([\d.]+)", window)]
    middle = (values[0] + values[1]) / 2
    for index in range(8):
        with open("%s%d.ports" % (source, index)) as handle:
            lines = handle.readlines()
        if index == tile:
            line = next(number for number, text in enumerate(lines) if int(text.split()[0]) >= middle)
            stamp, inputs, outputs = lines[line].split()
            lines[line] = "%s %0*x %s\n" % (stamp, len(inputs), int(inputs, 16) ^ 1 << bit, outputs)
        with open("%s%d.ports" % (target, index), "w") as handle:
            handle.writelines(lines)
    return "tile %d input bit %d flipped at %s ps in the record" % (tile, bit, stamp)


def stand_in_figures(work, milliwatts):
    """Figures of the three modes as the report reads them, with made-up standard-cell power in mW by mode.
    Returns the report's --top and --mode arguments."""
    arguments = ["--top", os.path.join(work, "stand_in.figures")]
    top = ["netlist stand-in", "parasitics stand-in", "clock_tree 1", "nets 100"]
    for mode, power in milliwatts.items():
        own = power * 0.2e-3
        top += ["%s activity %s.saif.gz" % (mode, mode), "%s nets_annotated 100" % mode,
                "%s total %.6e" % (mode, own + 1e-3), "%s macros 1e-3" % mode]
        top += ["%s unit %s 10 %.6e" % (mode, unit, own / 7) for unit in
                ("feeder", "combiner", "sequencer", "register_port", "reset", "clock_tree", "inserted_buffers")]
        replays = []
        tiles = ["netlist stand-in", "parasitics stand-in", "nets 100"]
        for tile in range(8):
            replays += ["tile %d" % tile, "result PASS", "mismatches 0", "compared 100"]
            tiles += ["%s.tile%d activity %s.saif.gz" % (mode, tile, mode), "%s.tile%d nets_annotated 100" % (mode, tile),
                      "%s.tile%d total %.6e" % (mode, tile, power * 0.1e-3 + 1e-4), "%s.tile%d macros 1e-4" % (mode, tile)]
        files = {"top.replay": ["result PASS", "window_ns 0 100", "window_cycles 0 100"], "replay": replays,
                 "tiles": tiles}
        for suffix, lines in files.items():
            with open(os.path.join(work, "stand_in.%s.%s" % (mode, suffix)), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        arguments += ["--mode", mode] + [os.path.join(work, "stand_in.%s.%s" % (mode, suffix)) for suffix in files]
    with open(arguments[1], "w") as handle:
        handle.write("\n".join(top) + "\n")
    return arguments


def shifted(window, cycles, period_ns=0.8888):
    values = dict(re.findall(r"\+(dump_start_ns|dump_end_ns)=([\d.]+)", window))
    return "+dump_start_ns=%.4f +dump_end_ns=%.4f" % (float(values["dump_start_ns"]) + cycles * period_ns,
                                                      float(values["dump_end_ns"]) + cycles * period_ns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for option in ("work", "top-netlist", "tile-netlist", "tile-spef", "tile-lib", "liberty-dir",
                   "sram-model", "libs", "sram-cells", "model", "top-model", "window", "ports", "report"):
        parser.add_argument("--" + option, required=True)
    parser.add_argument("--least", default="0.95")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    work = arguments.work
    window = open(arguments.window).read().strip()
    rows = []

    def case(name, command, expect_pass, pattern=None, environment=None, note=""):
        log_path = os.path.join(work, name + ".log")
        started = time.time()
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **(environment or {})))
        text = open(log_path).read()
        passed = result.returncode == 0
        if expect_pass:
            good = passed
        else:
            good = not passed and (pattern is None or re.search(pattern, text) is not None)
        reason = ""
        if not passed:
            found = re.findall(r"(?:FAIL|Error|error)[: ].*", text)
            reason = found[-1][:110] if found else "exit %d" % result.returncode
        rows.append((name, "accepted" if expect_pass else "refused", "accepted" if passed else "refused",
                     "%.0f s" % (time.time() - started), "as expected" if good else "WRONG", note, reason))
        return good

    replay = [sys.executable, os.path.join(HERE, "tile_replay.py")]
    top_replay = [sys.executable, os.path.join(HERE, "top_replay.py")]
    power = ["sta", "-no_init", "-exit", os.path.join(HERE, "gate_power.tcl")]
    good_summary = os.path.join(work, "good.summary")
    good_vcd = os.path.join(work, "good.vcd.gz")
    tile_power = {
        "POWER_LIBS": arguments.libs, "POWER_DESIGN": "mld_tile", "POWER_NETLIST": arguments.tile_netlist,
        "POWER_SPEF": arguments.tile_spef, "POWER_SDC": "constraints/mld_tile.sdc", "POWER_CLOCK_TREE": "1",
        "POWER_MACROS": arguments.sram_cells, "POWER_MACRO_COUNT": "1", "POWER_UNITS": "",
        "POWER_LEAST": arguments.least, "POWER_OUT_DIR": work,
    }
    top_power = dict(tile_power, POWER_LIBS=arguments.libs + " " + arguments.tile_lib, POWER_DESIGN="mld_top",
                     POWER_NETLIST=arguments.top_netlist, POWER_SPEF="", POWER_SDC="constraints/mld_top.sdc",
                     POWER_CLOCK_TREE="1", POWER_MACROS="mld_tile", POWER_MACRO_COUNT="8")

    # Tiles: replay, dump window and annotation
    case("tile-replay", replay + ["run", "--model", arguments.model, "--ports", arguments.ports, "--window", window,
                                  "--vcd", good_vcd, "--summary", good_summary], True,
         note="netlist as built")
    mutant = os.path.join(work, "swapped", "mld_tile.v")
    os.makedirs(os.path.dirname(mutant), exist_ok=True)
    change = swap_output_cell(arguments.tile_netlist, mutant, "mld_tile", "rs_data[0]")
    case("tile-swap-build", replay + ["build", "--netlist", mutant, "--liberty-dir", arguments.liberty_dir,
                                      "--sram-model", arguments.sram_model, "--work", os.path.join(work, "swapped"),
                                      "--jobs", arguments.jobs], True, note=change)
    case("tile-swap", replay + ["run", "--model", os.path.join(work, "swapped", "obj", "replay"),
                                "--ports", arguments.ports, "--window", window,
                                "--vcd", os.path.join(work, "swapped.vcd.gz"),
                                "--summary", os.path.join(work, "swapped.summary")], False,
         r"compared cycles differ from the RTL", note="one cell swapped")
    case("tile-window-good", replay + ["check", "--summary", good_summary, "--window", window, "--vcd", good_vcd],
         True, note="dump of the window")
    early_vcd = os.path.join(work, "early.vcd.gz")
    case("tile-early-replay", replay + ["run", "--model", arguments.model, "--ports", arguments.ports,
                                       "--window", shifted(window, -SHIFT_CYCLES), "--vcd", early_vcd,
                                       "--summary", os.path.join(work, "early.summary")], True,
         note="replay %d cycles earlier" % SHIFT_CYCLES)
    case("tile-window-wrong", replay + ["check", "--summary", good_summary, "--window", window,
                                        "--vcd", early_vcd], False, r"dump spans",
         note="dump %d cycles early" % SHIFT_CYCLES)

    # Top: replay against the RTL with the tiles' records in their place
    tile_ports = arguments.ports[:-len("0.ports")]
    top_ports = tile_ports[:-len(".tile")] + ".top.ports"
    case("top-replay", top_replay + ["run", "--model", arguments.top_model, "--ports", top_ports,
                                     "--tile-ports", tile_ports, "--window", window,
                                     "--vcd", os.path.join(work, "top.vcd.gz"),
                                     "--summary", os.path.join(work, "top.summary")], True, note="netlist as built")
    damaged = os.path.join(work, "damaged.tile")
    note = flip_tile_input(tile_ports, damaged, window)
    case("top-tile-inputs", top_replay + ["run", "--model", arguments.top_model, "--ports", top_ports,
                                          "--tile-ports", damaged, "--window", window,
                                          "--vcd", os.path.join(work, "damaged.vcd.gz"),
                                          "--summary", os.path.join(work, "damaged.summary")], False,
         r"compared cycles differ from the RTL", note=note)
    top_mutant = os.path.join(work, "top_swapped", "mld_top.v")
    os.makedirs(os.path.dirname(top_mutant), exist_ok=True)
    change = swap_output_cell(arguments.top_netlist, top_mutant, "mld_top", "dec_valid")
    case("top-swap-build", top_replay + ["build", "--netlist", top_mutant, "--liberty-dir", arguments.liberty_dir,
                                         "--work", os.path.join(work, "top_swapped"), "--jobs", arguments.jobs],
         True, note=change)
    case("top-swap", top_replay + ["run", "--model", os.path.join(work, "top_swapped", "obj", "replay"),
                                   "--ports", top_ports, "--tile-ports", tile_ports, "--window", window,
                                   "--vcd", os.path.join(work, "top_swapped.vcd.gz"),
                                   "--summary", os.path.join(work, "top_swapped.summary")], False,
         r"compared cycles differ from the RTL", note="one cell swapped")

    # Activity file: every dump of the window, each level's pins read into
    # its own netlist
    good_saif = os.path.join(work, "good.saif.gz")
    saif = [sys.executable, os.path.join(HERE, "saif.py")]
    top_part = ["write", "--design", "mld_top", "--top", os.path.join(work, "top.vcd.gz"), "top_replay_tb/dut",
                arguments.top_netlist]
    case("activity-file", saif + top_part + ["--instance", "tiles[0].tile", good_vcd, "tile_replay_tb/dut",
                                             arguments.tile_netlist, "--out", good_saif], True,
         note="dumps of the window")
    case("activity-window", saif + top_part + ["--instance", "tiles[0].tile", early_vcd, "tile_replay_tb/dut",
                                               arguments.tile_netlist, "--out", os.path.join(work, "early.saif.gz")],
         False, r"spans", note="tile dump %d cycles early" % SHIFT_CYCLES)
    case("activity-names", saif + top_part + ["--instance", "tiles[0].tile", os.path.join(work, "top.vcd.gz"),
                                              "top_replay_tb/dut", arguments.tile_netlist,
                                              "--out", os.path.join(work, "names.saif.gz")],
         False, r"no value for", note="top dump given for a tile")
    top_pins = os.path.join(work, "top.pins")
    tile_pins = os.path.join(work, "tile0.pins")
    case("activity-pins", saif + ["pins", "--saif", good_saif, "--list", "mld_top", top_pins,
                                  "--list", "mld_top/tiles[0].tile", tile_pins], True, note="top and tile 0")
    case("tile-annotation", power, True,
         environment=dict(tile_power, POWER_FIGURES=os.path.join(work, "good.tiles"),
                          POWER_RUNS="idle.tile0 %s" % tile_pins), note="tile's own pins")
    case("tile-scope", power, False, r"pins of .* are not in the netlist",
         environment=dict(tile_power, POWER_FIGURES=os.path.join(work, "scope.tiles"),
                          POWER_RUNS="idle.tile0 %s" % top_pins), note="top's pins given for the tile")
    case("top-annotation", power, True,
         environment=dict(top_power, POWER_FIGURES=os.path.join(work, "good.figures"),
                          POWER_RUNS="idle %s" % top_pins), note="top's own pins")
    case("top-scope", power, False, r"pins of .* are not in the netlist",
         environment=dict(top_power, POWER_FIGURES=os.path.join(work, "scope.figures"),
                          POWER_RUNS="idle %s" % tile_pins), note="tile's pins given for the top")

    # Report: idle over its limit, with no pending row for it
    pending = os.path.join(work, "pending")
    with open(arguments.pending) as source, open(pending, "w") as handle:
        handle.writelines(line for line in source if not line.startswith("power/"))
    report = [sys.executable, os.path.join(HERE, "report.py"), "--pending", pending,
              "--out", os.path.join(work, "over_limit.rpt")]
    case("report-limit", report + stand_in_figures(work, {"workload": 100.0, "half": 50.0, "idle": 92.0}), False,
         r"idle 92\.00% of full load, limit 15%, and \S+ has no row power/idle", note="idle at 92% of full load")

    widths = [18, 9, 9, 6, 12]
    summary = ["Power self-test", "tile netlist  %s" % arguments.tile_netlist, "top netlist   %s" % arguments.top_netlist,
               "window        %s" % window,
               "Each step must accept the inputs as built and refuse each input damaged on purpose.", ""]
    summary.append("  ".join(text.ljust(width) for text, width in
                             zip(("case", "expected", "got", "time", "outcome"), widths)) + "  input")
    refusals = ["", "Refusals in the case logs under %s (for a damaged input the expected outcome)" % work]
    for name, expected, got, seconds, outcome, note, reason in rows:
        summary.append("  ".join(text.ljust(width) for text, width in zip((name, expected, got, seconds, outcome), widths))
                       + "  " + note)
        if reason:
            refusals.append("%-18s %-11s | %s" % (name, outcome, reason))
            if expected == "accepted" or outcome != "as expected":
                summary.append(" " * 20 + "refused: " + reason)
    failed = [row for row in rows if row[4] != "as expected"]
    ending = ["", "cases %d, as expected %d" % (len(rows), len(rows) - len(failed)),
              "RESULT %s" % ("FAIL" if failed else "PASS")]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(summary + refusals + ending) + "\n")
    print("\n".join(summary + ending + ["report        %s" % arguments.report]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
