#!/usr/bin/env python3
"""Global routing congestion of the top's north strip by window, from the heat map of flow/top/congestion_image.tcl."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("csv", help="heat map values written by gui::dump_heatmap")
parser.add_argument("--y-low", type=float, default=167.4, help="north strip bottom in um")
parser.add_argument("--y-high", type=float, default=187.92, help="north strip top in um")
parser.add_argument("--width", type=float, default=35.0)
parser.add_argument("--step", type=float, default=35.0)
parser.add_argument("--die-width", type=float, default=561.6)
args = parser.parse_args()

bins = []
with open(args.csv) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or len(header) != 5:
        sys.exit(f"{args.csv}: not a heat map dump")
    for row in reader:
        x0, y0, x1, y1, value = (float(field) for field in row)
        if y0 >= args.y_low and y1 <= args.y_high:
            bins.append(((x0 + x1) / 2, value))
if not bins:
    sys.exit(f"{args.csv}: no bins between y {args.y_low} and {args.y_high} um")

print(f"# {args.csv}: north strip y {args.y_low} to {args.y_high} um, {len(bins)} bins")
print("window x (um)     mean %   bins over 90 %")
strip = [value for x, value in bins]
x = 0.0
while x + args.width <= args.die_width + 1e-6:
    values = [value for centre, value in bins if x <= centre < x + args.width]
    if values:
        over = sum(1 for value in values if value > 90.0)
        print(f"{x:6.1f} to {x + args.width:6.1f}   {sum(values) / len(values):6.1f}   {over:5d} of {len(values)}")
    x += args.step
print(f"whole strip       {sum(strip) / len(strip):6.1f}   {sum(1 for v in strip if v > 90.0):5d} of {len(strip)}")
