#!/usr/bin/env python3
# ============================================================================
# clock_cells.py   Clock cells and macros of two databases compared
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

# Flip-flops and latches end the tree. Clock gates (dlclkp, sdlclkp) do not
# match and are followed like buffers.
REGISTER = re.compile(r"__(s?e?df|dl[xr])")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base database")
    parser.add_argument("eco", help="ECO database")
    parser.add_argument("--report", help="folder for both lists and the output")
    return parser.parse_args()


def cell_list(path):
    if not os.path.isfile(path):
        sys.exit(f"clock_cells: FAIL no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    # Tree: every cell reached from a clock port before a register or macro
    roots = [bterm for bterm in block.getBTerms() if bterm.getNet() and bterm.getNet().getSigType() == "CLOCK"]
    pending = [bterm.getNet() for bterm in roots]
    seen_nets = set()
    cells = {}
    while pending:
        net = pending.pop()
        if net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or REGISTER.search(master.getName()) or inst.getName() in cells:
                continue
            cells[inst.getName()] = inst
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    pending.append(output.getNet())

    lines = []
    for name, inst in cells.items():
        lines.append(f"clock {name} {inst.getMaster().getName()} {inst.getLocation()[0]} {inst.getLocation()[1]} "
                     f"{inst.getOrient()}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            lines.append(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getLocation()[0]} "
                         f"{inst.getLocation()[1]} {inst.getOrient()}")
    return sorted(lines), [bterm.getName() for bterm in roots]


def main():
    args = parse_args()
    base, base_roots = cell_list(args.base)
    eco, eco_roots = cell_list(args.eco)

    output = []
    clock_count = sum(1 for line in base if line.startswith("clock"))
    macro_count = len(base) - clock_count
    output.append(f"base  {clock_count} clock cells from {', '.join(sorted(base_roots))}, {macro_count} macros")
    eco_clocks = sum(1 for line in eco if line.startswith("clock"))
    output.append(f"ECO   {eco_clocks} clock cells from {', '.join(sorted(eco_roots))}, {len(eco) - eco_clocks} macros")

    only_base = sorted(set(base) - set(eco))
    only_eco = sorted(set(eco) - set(base))
    for line in only_base[:10]:
        output.append(f"  base only  {line}")
    for line in only_eco[:10]:
        output.append(f"  ECO only   {line}")

    failed = False
    if clock_count == 0 or macro_count == 0:
        output.append("FAIL no clock cells or no macros found in the base")
        failed = True
    if only_base or only_eco:
        output.append(f"FAIL the lists differ in {len(only_base)} base and {len(only_eco)} ECO entries")
        failed = True
    if not failed:
        output.append(f"PASS {clock_count} clock cells and {macro_count} macros alike in master, place and orientation")

    text = "\n".join(output)
    print(text)
    if args.report:
        os.makedirs(args.report, exist_ok=True)
        for label, lines in (("base", base), ("eco", eco)):
            with open(os.path.join(args.report, f"clock_cells_{label}.txt"), "w") as listing:
                listing.write("\n".join(lines) + "\n")
        with open(os.path.join(args.report, "clock_cells.txt"), "w") as report:
            report.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
