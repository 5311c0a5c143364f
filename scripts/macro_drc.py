#!/usr/bin/env python3
# ============================================================================
# macro_drc.py   The kit's DRC deck inside each SRAM of a GDS
# ============================================================================
# The sign-off DRC takes the kit's SRAMs as black boxes, so a router wire or
# via drawn inside one, over the macro's own metal, is seen there only as a
# short. This check cuts each macro's area out of the GDS with everything
# that lies over it, counts pin and fill shapes as metal, and runs the kit's
# sky130A_mr.drc (back-end rules) on it. It runs the same deck on the macro
# alone, and every marker inside the macro's outline that the macro alone
# does not have is a fault of the layout around it.
#
#   macro_drc.py --gds GDS --top TOP --out DIR [--def DEF] [--macro PATTERN] [--jobs N] [--threads N]
#
# Writes DIR/macro_drc.txt (a line a macro, a line a rule, and a last line
# PASS or FAIL) and DIR/<instance>.lyrdb with the new markers. Exit 0 when no
# macro has a new marker, 1 when one has, 2 when the check cannot run: no
# GDS, no top cell, no macro, no deck, a deck run that fails or writes no
# report.
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
    / "libs.tech/klayout/drc/sky130A_mr.drc"

# met1 to met5 and their vias, the layers that routing, the grid and fill
# draw, with the module-cut area (81/10) that the via rules read. Pin (16)
# and fill (28) shapes are counted as drawn metal (20).
METAL_LAYERS = (68, 69, 70, 71, 72)
AS_METAL = (16, 28)
KEEP = {(layer, datatype) for layer in METAL_LAYERS for datatype in (20, 44, 16, 28)} | {(81, 10)}


def fail(text):
    print(f"macro_drc: {text}", file=sys.stderr)
    sys.exit(2)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="sky130_sram_*", help="cell name pattern of the macros")
    parser.add_argument("--jobs", type=int, default=4, help="deck runs side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads of each deck run")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, for the macros' instance names")
    parser.add_argument("--margin", type=float, default=2.0, help="um of surroundings kept around each macro")
    return parser.parse_args()


def as_metal(layout):
    # Drops every other layer and moves pin and fill shapes onto the drawing
    # layer of their metal
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in KEEP:
            layout.delete_layer(index)
        elif info.datatype in AS_METAL:
            layout.move_layer(index, layout.layer(info.layer, 20))


def window_layout(layout, top, inst, window, with_surroundings, macro_cells):
    # The macro instance, kept as a hierarchy, and, when asked, every other
    # shape of the window, flat and cut at the window's edge
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell("window")
    macro = out.create_cell(layout.cell(inst.cell_index).name)
    macro.copy_tree(layout.cell(inst.cell_index))
    out_top.insert(db.CellInstArray(macro.cell_index(), inst.trans))
    if with_surroundings:
        clip = db.Region(window)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in KEEP:
                continue
            shapes = top.begin_shapes_rec_touching(index, window)
            shapes.unselect_cells(list(macro_cells))
            region = db.Region(shapes) & clip
            if not region.is_empty():
                out_top.shapes(out.layer(info.layer, info.datatype)).insert(region)
    as_metal(out)
    return out


def run_deck(gds, report, threads, log):
    # The deck takes a relative report path from the input's folder, so
    # both are given absolute
    gds, report = Path(gds).resolve(), Path(report).resolve()
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", "topcell=window",
               "-rd", f"report={report}", "-rd", "feol=0", "-rd", "beol=1", "-rd", f"thr={threads}"]
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        fail(f"the deck stopped with exit {done.returncode}, see {log}")
    if not Path(report).is_file():
        fail(f"the deck wrote no report {report}, see {log}")
    markers = rdb.ReportDatabase("")
    markers.load(str(report))
    return markers


def to_window(markers, cell_id):
    # The transformation from a marker's cell into the window, along the
    # first placement at each level: the deck reports a marker in the cell
    # where it lies, which is one of the macro's cells for a marker that
    # all of that cell's placements share
    trans = db.DCplxTrans()
    seen = set()
    while cell_id not in seen:
        seen.add(cell_id)
        references = list(markers.cell_by_id(cell_id).each_reference())
        if not references:
            break
        trans = references[0].trans * trans
        cell_id = references[0].parent_cell_id
    return trans


def marker_keys(markers):
    # (cell, rule, box in the cell) for each marker, with its items and its
    # box in the window
    keys = {}
    for item in markers.each_item():
        rule = markers.category_by_id(item.category_id()).name()
        cell = markers.cell_by_id(item.cell_id()).name()
        box = db.DBox()
        for value in item.each_value():
            for kind in ("polygon", "edge_pair", "edge", "box"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
                    break
        key = (cell, rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        entry = keys.setdefault(key, {"items": [], "box": to_window(markers, item.cell_id()) * box})
        entry["items"].append(item)
    return keys


def def_names(def_file, pattern):
    # Instance name of each macro by its master and the lower-left corner
    # of its placement in um
    names = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(def_file) as text:
        for line in text:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = component.match(line)
            if found and fnmatch.fnmatch(found.group(2), pattern):
                names.append((found.group(2), int(found.group(3)) / units, int(found.group(4)) / units,
                              found.group(1)))
    return names


def main():
    args = parse_args()
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")
    if not DECK.is_file():
        fail(f"no deck {DECK}")
    if not Path(args.gds).is_file():
        fail(f"no GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    macro_cells = {cell.cell_index() for cell in layout.each_cell()
                   if fnmatch.fnmatch(cell.name, args.macro)}
    instances = sorted((inst for inst in top.each_inst() if inst.cell_index in macro_cells),
                       key=lambda inst: inst.bbox().left * 1e7 + inst.bbox().bottom)
    if not instances:
        fail(f"no instance of {args.macro} in {args.top}")
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Each macro is named by its DEF instance where a DEF is given, else by
    # its number from the south-west
    names = []
    if args.def_file:
        if not Path(args.def_file).is_file():
            fail(f"no DEF {args.def_file}")
        placed = def_names(args.def_file, args.macro)
    for number, inst in enumerate(instances):
        master = layout.cell(inst.cell_index).name
        name = f"macro{number}_{master}"
        if args.def_file:
            box = inst.dbbox()
            near = [entry for entry in placed if entry[0] == master
                    and abs(entry[1] - box.left) < 2 and abs(entry[2] - box.bottom) < 2]
            if len(near) != 1:
                fail(f"{len(near)} DEF instances of {master} at ({box.left:.3f}, {box.bottom:.3f}) um")
            name = near[0][3]
        names.append(name)

    # The windows are written first, then the deck runs on them side by side
    margin = int(round(args.margin / layout.dbu))
    jobs = []
    for number, inst in enumerate(instances):
        outline = inst.bbox()
        window = outline.enlarged(margin, margin)
        name = names[number]
        for kind, with_surroundings in (("alone", False), ("placed", True)):
            gds = out_dir / f"{name}_{kind}.gds"
            window_layout(layout, top, inst, window, with_surroundings, macro_cells).write(str(gds))
            jobs.append((name, kind, gds))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {(name, kind): pool.submit(run_deck, gds, out_dir / f"{name}_{kind}.lyrdb", args.threads,
                                          out_dir / f"{name}_{kind}.log")
                for name, kind, gds in jobs}
        results = {key: run.result() for key, run in runs.items()}
    for _, _, gds in jobs:
        gds.unlink()

    lines = []
    total = 0
    by_rule = {}
    for number, inst in enumerate(instances):
        outline = inst.bbox()
        name = names[number]
        alone = marker_keys(results[(name, "alone")])
        placed = results[(name, "placed")]
        inside = db.DBox(outline.left * layout.dbu, outline.bottom * layout.dbu,
                         outline.right * layout.dbu, outline.top * layout.dbu)
        spread = db.DBox()
        counts = {}
        report = rdb.ReportDatabase(f"{name}: markers that the macro alone does not have")
        report.top_cell_name = "window"
        cell = report.create_cell("window")
        for key, entry in marker_keys(placed).items():
            cell_name, rule = key[:2]
            # A marker in the window's own cell is kept when it lies inside
            # the macro's outline; one in a cell of the macro lies inside it
            box = entry["box"]
            if key in alone or (cell_name == "window" and not inside.contains(box.center())):
                continue
            items = entry["items"]
            counts[rule] = counts.get(rule, 0) + len(items)
            spread += box
            category = report.category_by_path(rule) or report.create_category(rule)
            for _ in items:
                report.create_item(cell.rdb_id(), category.rdb_id()).add_value(box)
        report.save(str(out_dir / f"{name}.lyrdb"))
        found = sum(counts.values())
        total += found
        for rule, count in counts.items():
            by_rule[rule] = by_rule.get(rule, 0) + count
        where = "" if not found else \
            f", spread over ({spread.left:.3f}, {spread.bottom:.3f}) to ({spread.right:.3f}, {spread.top:.3f}) um"
        lines.append(f"{name:48s} at ({inside.left:.3f}, {inside.bottom:.3f}) um: {found} new markers{where}")
        lines.extend(f"  {rule:16s} {count}" for rule, count in sorted(counts.items()))

    lines.append("rules: " + (", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"))
    lines.append(f"{'PASS' if total == 0 else 'FAIL'} {total} markers inside {len(instances)} macros "
                 f"that the macros alone do not have")
    (out_dir / "macro_drc.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
