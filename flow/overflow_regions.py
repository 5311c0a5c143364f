#!/usr/bin/env python3
# ============================================================================
# overflow_regions.py   Global-route overflow by floorplan region
# ============================================================================
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description="Overflow of a congestion report by floorplan region")
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the macros")
parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--report", required=True, help="congestion report of global_route")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Placed macros
sizes = {}
for lef in args.lef:
    text = Path(lef).read_text()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

def_text = Path(args.def_file).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
macros = {}
for inst, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", def_text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = float(x) / units, float(y) / units
        macros[inst.split(".")[0]] = (x1, y1, x1 + width, y1 + height)
if len(macros) < 4:
    sys.exit("overflow_regions: fewer than four macros of the given LEFs are placed in the DEF")

# Rows S and N, the middle row's end macros and the macro between them
bottom = min(box[1] for box in macros.values())
top = max(box[3] for box in macros.values())
row_s = [box for box in macros.values() if box[1] == bottom]
row_n = [box for box in macros.values() if box[3] == top]
middle = [box for box in macros.values() if box not in row_s and box not in row_n]
row_s_top = max(box[3] for box in row_s)
row_n_bottom = min(box[1] for box in row_n)
rows_west = min(box[0] for box in row_s + row_n)
rows_east = max(box[2] for box in row_s + row_n)
west_bank = min(middle, key=lambda box: box[0])
east_bank = max(middle, key=lambda box: box[2])
inner = [box for box in middle if box not in (west_bank, east_bank)]


def region(x, y):
    for name, (x1, y1, x2, y2) in macros.items():
        if x1 <= x < x2 and y1 <= y < y2:
            return f"over {name}"
    if x < rows_west or x >= rows_east:
        side = "west" if x < rows_west else "east"
        if y >= west_bank[3] and y >= row_n_bottom:
            return f"north-{side} corner"
        if y < west_bank[1] and y < row_s_top:
            return f"south-{side} corner"
    if y >= row_n_bottom or y < row_s_top:
        return "gaps in rows S and N"
    if x < west_bank[2] or x >= east_bank[0]:
        side = "west" if x < west_bank[2] else "east"
        level = "upper" if y >= west_bank[3] else "lower"
        return f"{level} end channel, {side}"
    if inner:
        context = inner[0]
        if y >= context[3]:
            return "channel B"
        if y < context[1]:
            return "channel A"
        if x < context[0]:
            return "beside the inner macro, west"
    return "opening"


overflow = Counter()
tiles = Counter()
report_path = Path(args.report)
if not report_path.exists():
    sys.exit(f"overflow_regions: no congestion report at {report_path}")
report = report_path.read_text()
for excess, box in re.findall(r"overflow:(\d+)\s*\n\s*bbox = (\([^)]*\) - \([^)]*\))", report):
    x1, y1, x2, y2 = [float(value) for value in re.findall(r"[\d.]+", box)]
    name = region((x1 + x2) / 2, (y1 + y2) / 2)
    overflow[name] += int(excess)
    tiles[name] += 1
if not tiles and "violation type" in report:
    sys.exit("overflow_regions: the report's tiles could not be read")

total = sum(overflow.values())
with open(args.out, "w") as out:
    out.write(f"{'Region':34s} {'Overflow':>9s} {'Share':>7s} {'Tiles':>7s}\n")
    for name, excess in overflow.most_common():
        out.write(f"{name:34s} {excess:9d} {100 * excess / total:6.1f}% {tiles[name]:7d}\n")
    out.write(f"{'total':34s} {total:9d}\n")
print(Path(args.out).read_text(), end="")
