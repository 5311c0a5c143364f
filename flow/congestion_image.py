#!/usr/bin/env python3
# ============================================================================
# congestion_image.py   Small PNG of a global route's overflowing tiles
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Congestion map of a global route")
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the die and macros")
parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--report", required=True, help="congestion report of global_route")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Macro sizes and placed macros
sizes = {}
for lef in args.lef:
    text = Path(lef).read_text()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

def_text = Path(args.def_file).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
macros = []
for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", def_text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))
if not macros:
    sys.exit("congestion_image: no macro of the given LEFs is placed in the DEF")

# Overflowing tiles, by overflow
tiles = []
# Without overflow the router may write no report; the map is then empty
report_path = Path(args.report)
report = report_path.read_text() if report_path.exists() else ""
for overflow, box in re.findall(r"overflow:(\d+)\s*\n\s*bbox = (\([^)]*\) - \([^)]*\))", report):
    corners = [float(value) for value in re.findall(r"[\d.]+", box)]
    tiles.append((int(overflow), corners))
if not tiles and "violation type" in report:
    sys.exit("congestion_image: the report's tiles could not be read")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
light_layer = layout.layer(3, 0)
heavy_layer = layout.layer(4, 0)
top.shapes(die_layer).insert(db.DBox(*die))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
for overflow, (x1, y1, x2, y2) in tiles:
    layer = heavy_layer if overflow >= 4 else light_layer
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
for source, color, dither in (("1/0", 0x000000, 1), ("2/0", 0xb0b0b0, 0), ("3/0", 0xf0c040, 0), ("4/0", 0xd02020, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1100, 740)
print(f"congestion_image: {len(tiles)} tiles over {len(macros)} macros in {args.out}")
