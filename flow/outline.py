#!/usr/bin/env python3
# ============================================================================
# outline.py   Core and die outline of the frozen netlist
# ============================================================================
import json
import math
import os
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 0.48

# Standard-cell area of the frozen RTL (commit 5231969) as placement starts
# from it: 687,280.4 um2 synthesized plus 90,715.8 um2 for the scan twins of
# 14,485 flip-flops. The outline is sized from this figure and stays fixed
# when the RTL changes later, so a later netlist is placed into it.
FROZEN_CELL_AREA = 777996.2

LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
ASPECT = 1.5
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
TRACK_Y = 0.34

# Tap cells of 0.46 um every 28 um of row, as tapcell -distance 14 places them
TAP_FRACTION = 0.46 / 28.0

# The top edge of a macro routed cleanly at 0.8 to about 1.5 um above a 6.9 um
# line of the routing grid, and badly at 2.5 to 3.6 um. The window reaches
# 1.6 um because no height within 8 rows of the frozen netlist's falls inside
# 1.5 um (1.54 um at 615 rows). The core edges fall on
# whole rows, so the south margin (two rows) puts row S's top edge 1.08 um
# above a line, and the core height is chosen to do the same for row N.
GCELL = 6.9
EDGE_WINDOW = (0.5, 1.6)

MARGIN_X = 11.96
MARGIN_SOUTH = 2 * ROW_HEIGHT
MARGIN_NORTH = 10.2

SLOT_GAP = 27.6
SLOTS = 3
ROWS = 3


def lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    return float(match.group(1)), float(match.group(2))


def liberty_areas(names):
    text = (Path(os.environ["PDK_ROOT"]) / LIBERTY).read_text()
    areas = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        if match.group(1) in names:
            area = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():text.find("\n    cell (", match.end())])
            areas[match.group(1)] = float(area.group(1))
    missing = set(names) - set(areas)
    if missing:
        sys.exit(f"outline: no Liberty area for {sorted(missing)}")
    return areas


# The floorplan swaps every flip-flop for its scan twin (flow/scan_swap.tcl)
def scan_area(counts):
    pairs = {}
    for name in counts:
        match = re.fullmatch(r"sky130_fd_sc_hd__(df[a-z]+)_(\d+)", name)
        if match:
            pairs[name] = f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}"
    areas = liberty_areas(set(pairs) | set(pairs.values()))
    return sum(counts[name] * (areas[twin] - areas[name]) for name, twin in pairs.items())


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    build = Path(sys.argv[1])
    stat = json.loads((build / "synth/stat.json").read_text())["design"]
    macros = {p.stem: lef_size(p) for p in sorted((build / "macros").glob("*.lef"))}

    counts = stat["num_cells_by_type"]
    macro_area = sum(counts.get(name, 0) * w * h for name, (w, h) in macros.items())
    cell_area = stat["area"] - macro_area
    cell_count = stat["num_cells"] - sum(counts.get(name, 0) for name in macros)
    if cell_area <= 0 or macro_area <= 0:
        sys.exit("outline: no cell or macro area in the synthesis report")
    scan_cell_area = cell_area + scan_area(counts)

    free_area = FROZEN_CELL_AREA / (TARGET_UTILIZATION - TAP_FRACTION)
    core_area = macro_area + free_area
    core_height = math.sqrt(core_area / ASPECT)

    # north row edge on the routing grid, width follows to keep the area
    rows = round(core_height / ROW_HEIGHT)
    candidates = [
        r for r in range(rows - 8, rows + 9)
        if EDGE_WINDOW[0] <= (MARGIN_SOUTH + r * ROW_HEIGHT) % GCELL <= EDGE_WINDOW[1]
    ]
    rows = min(candidates, key=lambda r: abs(r - rows))
    core_height = rows * ROW_HEIGHT
    core_width = snap_down(core_area / core_height, SITE_WIDTH)

    bank_width, bank_height = macros["sky130_sram_2kbyte_1rw1r_32x512_8"]
    channel = (core_height - ROWS * bank_height) / 2
    strip = (core_width - SLOTS * bank_width - (SLOTS - 1) * SLOT_GAP) / 2
    if channel < 60 or strip < 40:
        sys.exit(f"outline: macros do not fit (channel {channel:.1f} um, strip {strip:.1f} um)")

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + MARGIN_SOUTH + MARGIN_NORTH
    taps = TAP_FRACTION * (core_width * core_height - macro_area)
    utilization = (scan_cell_area + taps) / (core_width * core_height - macro_area)

    out = build / "floorplan"
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        f"set synth_cell_count     {cell_count}",
        f"set synth_cell_area      {cell_area:.3f}",
        f"set scan_cell_area       {scan_cell_area:.3f}",
        f"set frozen_cell_area     {FROZEN_CELL_AREA:.3f}",
        f"set target_utilization   {TARGET_UTILIZATION}",
        f"set die_area             {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set core_area            {{{MARGIN_X:.3f} {MARGIN_SOUTH:.3f} "
        f"{MARGIN_X + core_width:.3f} {MARGIN_SOUTH + core_height:.3f}}}",
    ]
    (out / "outline.tcl").write_text("\n".join(lines) + "\n")

    report = [
        f"standard cells  {cell_count:>10d}  {cell_area:>14.1f} um2 synthesized, {scan_cell_area:.1f} um2 with scan (no taps)",
        f"frozen netlist  {FROZEN_CELL_AREA:>25.1f} um2 with scan, sizes the outline",
        f"macros          {macro_area:>25.1f} um2",
        f"core            {core_width:>9.2f} x {core_height:>8.2f} um  {core_width * core_height / 1e6:.4f} mm2",
        f"die             {die_width:>9.2f} x {die_height:>8.2f} um  {die_width * die_height / 1e6:.4f} mm2",
        f"channels        {channel:>9.2f} um high, strips {strip:.2f} um wide",
        f"utilization     {100 * utilization:>9.2f} % with an estimated {taps:.0f} um2 of taps",
    ]
    (out / "outline.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
