"""Tool runs, input checks and reports shared by the gate-level simulations and the power replays."""

import os
import shutil
import subprocess
import sys
import time

import cell_models


class Failure(Exception):
    pass


def run(command, log_path):
    """Output of a command, logged with its command line; a non-zero exit raises Failure."""
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        output = log.read()
    if result.returncode != 0:
        tail = output.splitlines()[-8:]
        raise Failure("%s exited with %d (%s):\n  %s" % (os.path.basename(command[0]), result.returncode,
                                                         log_path, "\n  ".join(tail)))
    return output


def find_tools(*names):
    paths = [shutil.which(name) for name in names]
    if None in paths:
        raise Failure("%s not found" % " or ".join(names))
    return paths


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("%s not found" % path)


def write_models(netlists, liberty_dir, external, path):
    """Cell models of the netlists written to path; the cell descriptions and the netlists' modules."""
    try:
        return cell_models.generate(netlists, cell_models.liberty_files(liberty_dir), external, path)
    except cell_models.ModelError as error:
        raise Failure("cell models: %s" % error)


def verilator_build(verilator, options, top_module, object_dir, program, sources, jobs, log_path):
    """Verilator build of a gate-level testbench; its time in seconds."""
    # The C++ is compiled without optimization, because the compiler spends
    # far longer on a flat netlist than the unoptimized simulation then takes.
    shutil.rmtree(object_dir, ignore_errors=True)
    command = [verilator, "--binary", "--timing"] + options + ["-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", top_module, "--Mdir", object_dir, "-o", program] + sources
    started = time.time()
    run(command, log_path)
    return time.time() - started


# Tile or top level
def add_level_arguments(parser):
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)


def level_netlists(arguments):
    """Netlists of the level, the tile's first, each checked to exist along with the SRAM model."""
    if arguments.level == "top" and not arguments.top_netlist:
        raise Failure("no top netlist given")
    netlists = [arguments.tile_netlist] + ([arguments.top_netlist] if arguments.level == "top" else [])
    require_files(netlists + [arguments.sram_model])
    return netlists


def write_report(title, arguments, lines, result):
    """Report of a level's check, also printed; exits non-zero unless the result is PASS."""
    netlists = [arguments.tile_netlist] + ([arguments.top_netlist] if arguments.level == "top" else [])
    header = [title, "netlists   %s" % ", ".join(filter(None, netlists))]
    report = "\n".join(header + lines + ["RESULT %s" % result]) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    sys.exit(0 if result == "PASS" else 1)
