#!/usr/bin/env python3
"""Activity window of one bench run, from the time marks in its log."""

import argparse
import math
import re
import sys

# Each run prints the start and end of the stretch in which it is in its
# mode. The window skips the first cycles of the stretch, in which the
# pipeline fills or drains, and holds a whole number of cycles.
MARKS = {
    "workload": ("full_start_ns", "full_end_ns"),
    "half": ("half_start_ns", "half_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("mode", choices=sorted(MARKS))
    parser.add_argument("--period-ns", type=float, default=0.8888)
    parser.add_argument("--skip-cycles", type=int, default=200)
    parser.add_argument("--least-cycles", type=int, default=500)
    args = parser.parse_args()

    text = open(args.log).read()
    if "BENCH PASS" not in text:
        sys.exit(f"window: the {args.mode} run did not pass, see {args.log}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", text, re.M))
    first, last = MARKS[args.mode]
    if first not in figures or last not in figures:
        sys.exit(f"window: no {first} and {last} in {args.log}")

    start = float(figures[first]) + args.skip_cycles * args.period_ns
    cycles = math.floor((float(figures[last]) - start) / args.period_ns)
    if cycles < args.least_cycles:
        sys.exit(f"window: only {cycles} cycles in the {args.mode} window, at least {args.least_cycles} needed")
    print(f"+dump_start_ns={start:.4f} +dump_end_ns={start + cycles * args.period_ns:.4f}")


if __name__ == "__main__":
    main()
