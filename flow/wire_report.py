#!/usr/bin/env python3
# ============================================================================
# wire_report.py   Half-perimeter wire by unit and by channel
# ============================================================================
# Run as: python3 flow/wire_report.py build/flow/place/vcat_rx.def [OUT]
import collections
import sys
from pathlib import Path

from def_units import read_def


def main():
    layout = read_def(Path(sys.argv[1]))
    place, nets, unit = layout.place, layout.nets, layout.unit
    channel_a, channel_b = layout.channels

    def region(y):
        if channel_a[0] <= y <= channel_a[1]:
            return "channel A"
        if channel_b[0] <= y <= channel_b[1]:
            return "channel B"
        return "rows"

    # Half-perimeter by unit of the driver-side majority, and by channel of
    # the net's centre
    by_region = collections.defaultdict(lambda: [0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for _, pins in nets:
        xs = [place[p][0] for p in pins]
        ys = [place[p][1] for p in pins]
        dx, dy = max(xs) - min(xs), max(ys) - min(ys)
        centre = (max(ys) + min(ys)) / 2
        votes = collections.Counter(unit.get(p, "other") for p in pins)
        owner = votes.most_common(1)[0][0]
        for table, key in ((by_region, region(centre)), (by_unit, owner)):
            table[key][0] += dx
            table[key][1] += dy
            table[key][2] += 1

    lines = [f"{'region':<16}{'nets':>9}{'horizontal m':>15}{'vertical m':>13}"]
    for key in ("channel A", "channel B", "rows"):
        h, v, n = by_region[key]
        lines.append(f"{key:<16}{n:>9d}{h / 1e6:>15.3f}{v / 1e6:>13.3f}")
    total_h = sum(v[0] for v in by_region.values())
    total_v = sum(v[1] for v in by_region.values())
    lines.append(f"{'total':<16}{len(nets):>9d}{total_h / 1e6:>15.3f}{total_v / 1e6:>13.3f}")
    lines.append("")
    lines.append(f"{'unit':<16}{'nets':>9}{'horizontal m':>15}{'vertical m':>13}")
    for key, (h, v, n) in sorted(by_unit.items(), key=lambda item: -(item[1][0] + item[1][1])):
        lines.append(f"{key:<16}{n:>9d}{h / 1e6:>15.3f}{v / 1e6:>13.3f}")

    # Wire inside one unit against wire between units, by the units of
    # each net's pins
    by_pair = collections.defaultdict(lambda: [0.0, 0])
    for _, pins in nets:
        xs = [place[p][0] for p in pins]
        ys = [place[p][1] for p in pins]
        units = sorted(set(unit.get(p, "other") for p in pins))
        key = " + ".join(units) if len(units) <= 2 else "three or more units"
        by_pair[key][0] += max(xs) - min(xs) + max(ys) - min(ys)
        by_pair[key][1] += 1
    total = sum(value[0] for value in by_pair.values())
    lines.append("")
    lines.append(f"{'units of the pins':<32}{'nets':>9}{'wire m':>9}{'share':>8}")
    for key, (length, n) in sorted(by_pair.items(), key=lambda item: -item[1][0])[:16]:
        lines.append(f"{key:<32}{n:>9d}{length / 1e6:>9.3f}{100 * length / total:>7.1f}%")

    # Nets across each cut of a channel, against its horizontal tracks on
    # met1 and met3. A net belongs to the channel of its median pin.
    lines.append("")
    lines.append("nets across cuts every 200 um (channel tracks on met1 and met3)")
    cuts = list(range(200, int(layout.die[2]), 200))
    crossing = {"channel A": collections.Counter(), "channel B": collections.Counter()}
    for _, pins in nets:
        xs = sorted(place[p][0] for p in pins)
        ys = sorted(place[p][1] for p in pins)
        key = region(ys[len(ys) // 2])
        if key in crossing:
            for cut in cuts:
                if xs[0] < cut < xs[-1]:
                    crossing[key][cut] += 1
    lines.append(f"{'cut um':<16}" + "".join(f"{cut:>6d}" for cut in cuts))
    for key, (low, high) in (("channel A", channel_a), ("channel B", channel_b)):
        tracks = int((high - low) / 0.34) + int((high - low) / 0.68)
        lines.append(f"{key + ' ' + str(tracks):<16}" + "".join(f"{crossing[key][cut]:>6d}" for cut in cuts))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if len(sys.argv) > 2:
        Path(sys.argv[2]).write_text(report)


if __name__ == "__main__":
    main()
