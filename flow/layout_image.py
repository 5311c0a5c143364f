#!/usr/bin/env python3
# ============================================================================
# layout_image.py   Small PNG of a stage's layout from its DEF
# ============================================================================
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

stage_dir = Path(sys.argv[1])
build = stage_dir.parent
platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    str(platform / "lef/sky130_fd_sc_hd.tlef"),
    str(platform / "lef/sky130_fd_sc_hd_merged.lef"),
    *sorted(str(path.resolve()) for path in (build / "macros").glob("*.lef")),
]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = True
config.produce_special_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(str(stage_dir / "vcat_rx.def"), options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("text-visible", "false")

# Cells, macro bodies (their met4 obstruction), gap blockages, met5 straps
# and pins only, so the rows, channels and cell density stay legible
colors = {"OUTLINE": 0x7090d0, "met4.OBS": 0xb0b0b0, "PLACEMENT_BLK": 0xe08020,
          "met5": 0xc02020, "met2.PIN": 0x000000, "met3.PIN": 0x000000}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("@")[0].split(" ")[0]
    node.visible = name in colors
    if node.visible:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        # outlines hollow, because the die's own outline is on that layer
        node.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
image = stage_dir / "vcat_rx.png"
view.save_image(str(image), 1100, 740)
print(f"layout_image: {image}")
