#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the block (every tile copy plus the top's own cells)."""

import argparse
import re
import sys
from collections import Counter

from def_components import read_components

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(def_file, block):
    counts = Counter()
    copies = 0
    for entry in read_components(def_file)[2].values():
        master = entry["master"]
        if block and master == block:
            copies += 1
            continue
        found = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
        if found and not found.group(1).startswith(PHYSICAL):
            counts[FLAVOURS[found.group(2)]] += 1
    return counts, copies


def line(name, counts):
    total = sum(counts.values())
    share = 100 * counts["SLVT"] / total if total else 0.0
    spread = "  ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS.values())
    return share, f"{name:22} {share:5.1f}% SLVT of {total:7d} cells  ({spread})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="DEF of the tile")
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--tile-master", default="l1_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT cells, percent")
    parser.add_argument("--tile-limit", type=float, help="most SLVT cells of the tile alone, percent")
    parser.add_argument("--block-limit", type=float, help="a tighter bound on the block than --limit, percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tile, _ = count_flavours(args.tile, None)
    top, copies = count_flavours(args.top, args.tile_master)
    if copies != args.copies:
        sys.exit(f"FAIL: the top holds {copies} copies of {args.tile_master}, expected {args.copies}")
    if not sum(tile.values()) or not sum(top.values()):
        sys.exit("FAIL: a level has no standard cells")
    block = Counter({flavour: copies * count for flavour, count in tile.items()}) + top

    # The limit binds the block as a whole; the levels are listed to show where the SLVT cells sit. A release may
    # bind the tile and the block more tightly (--tile-limit, --block-limit).
    bounds = {"block": min(args.limit, args.block_limit if args.block_limit is not None else args.limit)}
    if args.tile_limit is not None:
        bounds["tile"] = args.tile_limit
    lines = []
    missed = []
    for key, name, counts in (("tile", args.tile_master, tile), ("top", "top's own cells", top),
                              ("block", f"block ({copies} tiles + top)", block)):
        share, text = line(name, counts)
        lines.append(text)
        if key in bounds and round(share, 1) > bounds[key]:
            missed.append(f"{key} ({share:.1f}% > {bounds[key]:g}%)")
    limits = ", ".join(f"the {key} at most {bound:g}%" for key, bound in bounds.items())
    lines.append(f"FAIL: over the bound in {', '.join(missed)}" if missed else f"PASS: {limits}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
