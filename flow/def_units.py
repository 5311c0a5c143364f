# ============================================================================
# def_units.py   Placed cells, nets and units from a DEF
# ============================================================================
import collections
import re
import sys
from types import SimpleNamespace

BANK_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
CONTEXT_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_SIZE = {BANK_MASTER: (683.1, 416.54), CONTEXT_MASTER: (479.78, 397.5)}


def macro_size(master, orient):
    """Width and height of a placed macro, turned for E, W, FE and FW."""
    width, height = MACRO_SIZE[master]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
FANOUT_LIMIT = 40


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"def_units: no {name} section")
    return match.group(1)


def read_def(path):
    text = path.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    # Components
    place = {}
    masters = {}
    orients = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master = match.group(1), match.group(2)
            place[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
            masters[name] = master
            orients[name] = match.group(5)
    if not place:
        sys.exit("def_units: no placed component")

    # Macro rows and the channels between them. An upright bank (turned by a
    # quarter: E, W, FE or FW) is as high as a lying one is wide, so the
    # channels of the upright middle row are its end channels.
    rows = collections.defaultdict(list)
    for name, master in masters.items():
        if master == BANK_MASTER:
            width, height = macro_size(master, orients[name])
            rows[round(place[name][1] / 50)].append((place[name][1], place[name][1] + height))
    spans = sorted((min(y for y, _ in ys), max(top for _, top in ys)) for ys in rows.values())
    if len(spans) != 3:
        sys.exit(f"def_units: expected three macro rows, found {len(spans)}")
    channels = ((spans[0][1], spans[1][0]), (spans[1][1], spans[2][0]))

    # Nets between placed components
    nets = []
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        pins = [c for c, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]) if c != "PIN"]
        pins = [c for c in pins if c in place]
        if len(pins) >= 2:
            nets.append((head.group(1), pins))

    # Units: named cells keep their instance's unit, the others take the most
    # common unit among their neighbours on nets of modest fanout
    unit = {}
    for name in place:
        match = re.match(r"\\?(u_[a-z0-9_]+)[./]", name)
        if match:
            unit[name] = match.group(1)
    named = set(unit)
    neighbours = collections.defaultdict(list)
    for _, pins in nets:
        if len(pins) <= FANOUT_LIMIT:
            for pin in pins:
                neighbours[pin].extend(pins)
    for _ in range(3):
        update = {}
        for name in place:
            if name in named:
                continue
            votes = collections.Counter(unit[n] for n in neighbours[name] if n in unit and n != name)
            if votes:
                update[name] = votes.most_common(1)[0][0]
        unit.update(update)

    return SimpleNamespace(dbu=dbu, die=die, place=place, masters=masters, orients=orients,
                           nets=nets, unit=unit, channels=channels)
