#!/usr/bin/env python3
"""Utilization of l1_tile: the synthesized netlist over the floorplan's core at the start, then each stage."""

import argparse
import re
import sys

from check_floorplan import read_lef, tcl_sets
from def_components import read_components


def core_area(design, margin):
    units, (x1, y1, x2, y2), _ = design
    return ((x2 - x1) / units - 2 * margin) * ((y2 - y1) / units - 2 * margin)


def cell_area(masters, macros):
    area = 0.0
    for master in masters:
        macro = macros.get(master)
        if macro is None:
            sys.exit(f"FAIL: {master} is in no LEF given")
        if macro["class"] in ("CORE", "BLOCK") and not master.startswith(("FILLER", "DECAP")):
            area += macro["size"][0] * macro["size"][1]
    return area


def netlist_masters(path, macros):
    masters = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if found and found.group(1) in macros:
                masters.append(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--stages", nargs="*", default=[], help="DEFs of later stages, in order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--target", type=float, default=47.0, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="how far below the target the die may snap")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    margin = float(tcl_sets(args.settings)["core_margin"])
    floorplan = read_components(args.floorplan)
    core = core_area(floorplan, margin)
    rows = [("start", args.netlist, cell_area(netlist_masters(args.netlist, macros), macros), core)]
    for path in [args.floorplan] + args.stages:
        design = floorplan if path == args.floorplan else read_components(path)
        masters = [entry["master"] for entry in design[2].values()]
        rows.append((path.rsplit("/", 1)[-1].removesuffix(".def"), path, cell_area(masters, macros), core_area(design, margin)))

    lines = []
    figures = {}
    for stage, path, area, core in rows:
        figures[stage] = 100 * area / core
        lines.append(f"{stage:10} {figures[stage]:5.1f}%  {area:9.1f} um2 over {core:9.1f} um2  ({path})")
    lines.append(f"final utilization {figures[rows[-1][0]]:.1f}% (latest stage: {rows[-1][0]})")

    low = args.target - args.tolerance
    met = low <= figures["start"] <= args.target
    lines.append(f"{'PASS' if met else 'FAIL'}: starting utilization {figures['start']:.1f}%, "
                 f"target {low:.1f} to {args.target:.1f}%")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
