#!/usr/bin/env python3
"""Widths of the top's channels: die edges to the tile rows, the spine, and the gaps between tiles."""

import argparse
import sys

from check_floorplan import read_lef, unescape
from def_components import read_components


def outline(entry, size, units):
    width, height = (round(side * units) for side in size)
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["placed"]
    return x, y, x + width, y + height


def channels(design, macros, master):
    units, (x1, y1, x2, y2), components = design
    tiles = [name for name, entry in components.items() if entry["master"] == master]
    if not tiles:
        return 0, {}
    boxes = {name: outline(components[name], macros[master]["size"], units) for name in tiles}

    # Rows by their lower edge, south first
    rows = {}
    for name, (left, bottom, right, top) in boxes.items():
        rows.setdefault(bottom, []).append(name)
    rows = [sorted(rows[bottom], key=lambda name: boxes[name][0]) for bottom in sorted(rows)]

    found = {
        "west": min(b[0] for b in boxes.values()) - x1,
        "east": x2 - max(b[2] for b in boxes.values()),
        "south": min(boxes[name][1] for name in rows[0]) - y1,
        "north": y2 - max(boxes[name][3] for name in rows[-1]),
    }
    for lower, upper in zip(rows, rows[1:]):
        label = "spine" if len(rows) == 2 else f"between rows at {boxes[upper[0]][1] / units:.3f}"
        found[label] = min(boxes[name][1] for name in upper) - max(boxes[name][3] for name in lower)
    for row in rows:
        for left, right in zip(row, row[1:]):
            found[f"gap {unescape(left)} | {unescape(right)}"] = boxes[right][0] - boxes[left][2]
    return len(tiles), {label: size / units for label, size in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the tile's abstract")
    parser.add_argument("--tile-master", default="l1_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = read_components(args.def_file)
    count, widths = channels(design, read_lef(args.lef), args.tile_master)
    if count != args.tiles:
        sys.exit(f"FAIL: {count} instances of {args.tile_master}, expected {args.tiles}")

    lines = [f"{label:40} {width:7.3f} um" for label, width in widths.items()]
    over = [label for label, width in widths.items() if width > args.limit or width < 0]
    lines.append(f"FAIL: {', '.join(over)} not within 0 to {args.limit} um" if over
                 else f"PASS: widest {max(widths.values()):.3f} um, limit {args.limit} um")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
