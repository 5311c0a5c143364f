#!/usr/bin/env python3
# ============================================================================
# unit_image.py   Placed standard cells coloured by unit
# ============================================================================
# Run as: python3 flow/unit_image.py STAGE_DIR (reads vcat_rx.def, writes units.png)
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from def_units import MACRO_SIZE, macro_size, read_def

COLOURS = {
    "u_lcas": 0xd62728, "u_aligner": 0x1f77b4, "u_ring": 0x2ca02c, "u_switch": 0xff7f0e,
    "u_extractor": 0x9467bd, "u_gfp": 0x8c564b, "u_gather": 0xe377c2, "banks": 0x17becf,
    "other": 0x7f7f7f, "macro": 0xc8c8c8,
}

stage_dir = Path(sys.argv[1])
layout_data = read_def(stage_dir / "vcat_rx.def")

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("vcat_rx")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

x0, y0, x1, y1 = layout_data.die
top.shapes(layers["other"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                             db.DPoint(x0, y1), db.DPoint(x0, y0)], 2.0))
for name, (x, y) in layout_data.place.items():
    master = layout_data.masters[name]
    if master in MACRO_SIZE:
        width, height = macro_size(master, layout_data.orients[name])
        top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
        continue
    if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
        continue
    unit = layout_data.unit.get(name, "other")
    if unit.startswith("u_bank") or unit == "u_context":
        unit = "banks"
    layer = layers.get(unit, layers["other"])
    top.shapes(layer).insert(db.DBox(x, y, x + 2.5, y + 2.72))

path = stage_dir / "units.gds"
layout.write(str(path))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(str(path), True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    index = node.source_layer - 1
    name = list(COLOURS)[index]
    node.fill_color = COLOURS[name]
    node.frame_color = COLOURS[name]
    node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
image = stage_dir / "units.png"
view.save_image(str(image), 1100, 740)
print(f"unit_image: {image}")
