#!/usr/bin/env python3
# ============================================================================
# eco_count.py   Standard cells changed between base and ECO databases
# ============================================================================
import argparse
import os
import re
import sys

# The database reader comes with OpenROAD's own Python.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

# Taps and fill have their own LEF classes, decap cells only their names.
SKIPPED_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}
DECAP = re.compile(r"__decap_")
REGISTER = re.compile(r"__(s?e?df|dl[xr])")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base database")
    parser.add_argument("eco", help="ECO database")
    parser.add_argument("--limit", type=float, default=4.0, help="changed cells, percent of the base's")
    parser.add_argument("--report", help="file for a copy of the output")
    return parser.parse_args()


def standard_cells(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_count: FAIL no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in SKIPPED_TYPES or DECAP.search(master.getName()):
            continue
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return cells


def main():
    args = parse_args()
    base = standard_cells(args.base)
    eco = standard_cells(args.eco)
    if not base:
        sys.exit(f"eco_count: FAIL no standard cells in {args.base}")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    for name in sorted(set(base) & set(eco)):
        if base[name][0] != eco[name][0]:
            resized.append(name)
        elif base[name][1:] != eco[name][1:]:
            moved.append(name)
    added_registers = [name for name in added if REGISTER.search(eco[name][0])]

    changed = len(added) + len(removed) + len(resized) + len(moved)
    percent = 100.0 * changed / len(base)
    lines = [
        f"base     {len(base):7d} standard cells, taps, fill and decap aside",
        f"ECO      {len(eco):7d}",
        f"added    {len(added):7d}   {len(added_registers)} of them flip-flops or latches",
        f"removed  {len(removed):7d}",
        f"resized  {len(resized):7d}",
        f"moved    {len(moved):7d}",
        f"changed  {changed:7d}   {percent:.3f} % of the base, at most {args.limit:.2f} %",
    ]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:5]:
            before = base.get(name, ("-",))[0]
            after = eco.get(name, ("-",))[0]
            lines.append(f"  {label:8s} {name}  {before} -> {after}")

    failures = []
    if percent > args.limit:
        failures.append(f"{changed} changed cells are {percent:.3f} % of the base, over {args.limit:.2f} %")
    if added_registers:
        failures.append(f"{len(added_registers)} flip-flops or latches added, the first {added_registers[0]}")
    lines.extend(f"FAIL {text}" for text in failures)
    if not failures:
        lines.append(f"PASS {changed} changed cells, {percent:.3f} % of the base")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
