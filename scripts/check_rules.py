#!/usr/bin/env python3
"""Hold a routed level (DEF) to the manufacturability rules and write the rule-check report."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import def_sections, read_lef, tcl_list, tcl_sets, unescape

TRUNK_LAYERS = {"l1_tile": "M4-M5", "l1_cluster": "M6-M7"}
# Cells that a clock tree passes through; a clock net that reaches any other cell is a leaf net
TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
# One routed path of a net: its layer and the rest up to the next path or net attribute
ROUTING = re.compile(r"(ROUTED|FIXED|COVER|NEW) (M\d+)(.*?)(?= NEW | \+ (?:USE|SOURCE|WEIGHT|PROPERTY|ROUTED|FIXED|COVER|"
                     r"NONDEFAULTRULE|ORIGINAL|PATTERN|SHIELD|VOLTAGE)\b|$)")
ACCESS_UM = 1.0
SITE_UM = 0.054
VIAS = {}


def read_vias(lef_paths):
    """{via: {layer: [(x1, y1, x2, y2)] in um}} of the fixed vias of the LEFs."""
    vias = {}
    for path in lef_paths:
        via = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    via, layer = words[1], None
                    vias[via] = defaultdict(list)
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and layer and words[0] == "RECT":
                    vias[via][layer].append(tuple(float(value) for value in words[1:5]))
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
    return vias


def routing_layers(tech_lef):
    """Routing layers in order, with their width in um."""
    layers, current = {}, None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(line.split()) == 2 and words[0] == "LAYER" and current is None:
                current, kind, width = words[1], None, None
            elif current and words[:1] == ["TYPE"]:
                kind = words[1]
            elif current and words[:1] == ["WIDTH"] and width is None:
                width = float(words[1])
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                if kind == "ROUTING":
                    layers[current] = width
                current = None
    return layers


def def_vias(statement, units):
    """A via of the DEF's VIAS section: its name and {layer: [rect]} in um."""
    words = statement.split()
    name = words[1]
    shapes = defaultdict(list)
    # The DEF writer puts two spaces before some keywords, so white space is folded first.
    statement = " ".join(statement.split())
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        shapes[layer].append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) \+ CUTSPACING (\d+) (\d+) "
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
    if rule:
        cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
        bottom, top = rule.group(3), rule.group(5)
        space_x, space_y = int(rule.group(6)), int(rule.group(7))
        enclosure = [int(rule.group(index)) for index in range(8, 12)]
        rows, columns = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        shifts = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], shifts[0:2]), (top, enclosure[2:4], shifts[2:4])):
            shapes[layer].append(tuple(value / units for value in
                                       (dx - half_x - ex, dy - half_y - ey, dx + half_x + ex, dy + half_y + ey)))
    return name, shapes


def read_routed_def(path):
    """Components, clock nets with their loads, and the wiring of every net, from a routed DEF."""
    design = {"units": 1000, "components": {}, "vias": {}, "wires": defaultdict(list), "clock_nets": {}}
    for section, statement in def_sections(path):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
        elif section == "VIAS":
            name, shapes = def_vias(statement, design["units"])
            design["vias"][name] = shapes
        elif section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["components"][words[1]] = {"master": words[2], "placed": place and (int(place.group(2)), int(place.group(3)))}
        elif section in ("NETS", "SPECIALNETS"):
            name = words[1]
            head = statement.split(" + ", 1)[0]
            if section == "NETS" and "+ USE CLOCK" in statement:
                loads = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
                design["clock_nets"][name] = loads
            for kind, layer, body in re.findall(ROUTING, statement):
                design["wires"][name].extend(path_shapes(layer, body, design["units"]))
    return design


def path_shapes(layer, body, units):
    """('wire', layer, x1, y1, x2, y2, length) and ('via', name, x, y) items of one DEF path, in um."""
    shapes = []
    # a special wire gives its width and shape after the layer
    width = None
    special = re.match(r"\s+(\d+)(?:\s+\+ SHAPE \S+)?(?:\s+\+ MASK \d+)?", body)
    if special:
        width = int(special.group(1)) / units
        body = body[special.end():]
    tokens = re.findall(r"\(\s*[^)]*\)|RECT\s+\([^)]*\)|\S+", body)
    last = None
    for token in tokens:
        if token.startswith("RECT"):
            numbers = [int(value) for value in re.findall(r"-?\d+", token)]
            if last and len(numbers) == 4:
                shapes.append(("rect", layer, (last[0] + numbers[0]) / units, (last[1] + numbers[1]) / units,
                               (last[0] + numbers[2]) / units, (last[1] + numbers[3]) / units))
        elif token.startswith("("):
            values = token.strip("() ").split()
            if len(values) < 2:
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                length = (abs(x - last[0]) + abs(y - last[1])) / units
                shapes.append(("wire", layer, last[0] / units, last[1] / units, x / units, y / units, length, width))
            last = (x, y)
        elif token in ("+", "MASK", "SHAPE", "VIRTUAL", "STYLE") or token.isdigit() or token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            continue
        elif last is not None:
            shapes.append(("via", token, last[0] / units, last[1] / units))
    return shapes


# Checks

def check_trunks(design, level, layers, report):
    low, high = TRUNK_LAYERS[level].split("-")
    names = list(layers)
    allowed = set(names[names.index(low):names.index(high) + 1])
    trunks = [net for net, loads in design["clock_nets"].items()
              if loads and all(TREE_CELL.match(design["components"].get(inst, {}).get("master", "")) for inst, _ in loads)]
    faults, total, outside = [], 0.0, 0.0
    for net in trunks:
        worst = None
        for item in design["wires"][net]:
            if item[0] != "wire":
                continue
            total += item[6]
            if item[1] not in allowed:
                outside += item[6]
                if item[6] > ACCESS_UM and (worst is None or item[6] > worst[6]):
                    worst = item
        if worst:
            faults.append(f"{unescape(net)}: {worst[6]:.2f} um on {worst[1]} at ({worst[2]:.3f}, {worst[3]:.3f})")
    report.append(f"clock trunks: {len(trunks)} nets, {total:.1f} um of wire, {outside:.1f} um of it off {low} and {high}; "
                  f"a piece over {ACCESS_UM} um there is a fault, shorter ones reach pins")
    return "trunks", faults, f"{len(faults)} clock trunks leave {low} and {high} for more than {ACCESS_UM} um"


def check_padding(design, macros, rules, report):
    padded = set(tcl_list(rules["rules_padded_masters"]))
    expected = {name for name, macro in macros.items() if macro["class"] == "CORE" and macro["signal_pins"] >= 6}
    faults = []
    if padded != expected:
        faults.append(f"the rules pad {len(padded)} masters, the cell LEFs have {len(expected)} with six or more signal pins")
    units = design["units"]
    site = round(SITE_UM * units)
    rows = defaultdict(list)
    for name, entry in design["components"].items():
        macro = macros.get(entry["master"])
        if entry["placed"] is None or macro is None or macro["class"] != "CORE" or macro["spacer"]:
            continue
        x, y = entry["placed"]
        rows[y].append((x, x + round(macro["size"][0] * units), entry["master"] in expected, name))
    checked = 0
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < site:
                padded_cell = left if left[2] else right
                other = right if left[2] else left
                faults.append(f"{unescape(padded_cell[3])} has {unescape(other[3])} "
                              f"{(right[0] - left[1]) / units:.3f} um away")
        checked += sum(cell[2] for cell in cells)
    report.append(f"padding: {checked} placed cells with six or more signal pins, {len(expected)} such masters")
    return "padding", faults, f"{len(faults)} cells with six or more signal pins lack a free site beside them"


def check_reserved(design, layers, rules, report):
    layer = rules["rules_reserved_layer"]
    period = float(rules["rules_reserved_period"])
    offset = float(rules["rules_reserved_offset"])
    half = layers[layer] / 2
    faults, shapes = [], 0
    fixed = dict(VIAS)
    fixed.update(design["vias"])
    for net, items in design["wires"].items():
        for item in items:
            boxes = []
            if item[0] == "wire" and item[1] == layer:
                width = item[7] if item[7] else layers[layer]
                boxes.append((min(item[2], item[4]) - (width / 2 if item[2] == item[4] else 0),
                              max(item[2], item[4]) + (width / 2 if item[2] == item[4] else 0)))
            elif item[0] == "rect" and item[1] == layer:
                boxes.append((min(item[2], item[4]), max(item[2], item[4])))
            elif item[0] == "via" and layer in fixed.get(item[1], {}):
                for x1, _, x2, _ in fixed[item[1]][layer]:
                    boxes.append((item[2] + x1, item[2] + x2))
            for left, right in boxes:
                shapes += 1
                # the reserved track's centre line and wire width, nearest to the shape
                track = offset + round(((left + right) / 2 - offset) / period) * period
                for centre in (track - period, track, track + period):
                    if left < centre + half and right > centre - half:
                        faults.append(f"{unescape(net)}: {layer} shape {left:.3f} to {right:.3f} um on the reserved track at x = {centre:.3f}")
                        break
    report.append(f"reserved tracks: {shapes} shapes on {layer}, reserved tracks at x = {offset} um plus multiples of {period} um")
    return "reserved", faults, f"{len(faults)} {layer} shapes on reserved tracks"


def main():
    global ACCESS_UM, SITE_UM, VIAS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TRUNK_LAYERS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--rules", required=True, help="the generated rules file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--access", type=float, default=1.0, help="longest pin access stub of a clock trunk, um")
    parser.add_argument("--site", type=float, default=0.054, help="placement site width, um")
    args = parser.parse_args()
    ACCESS_UM, SITE_UM = args.access, args.site

    rules = tcl_sets(args.rules)
    layers = routing_layers(args.lef[0])
    macros = read_lef(args.lef)
    spacers = set()
    for path in args.lef[1:]:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    spacers.add(macro)
    for name, macro in macros.items():
        macro["spacer"] = name in spacers
    VIAS = read_vias(args.lef)
    design = read_routed_def(args.def_path)

    clock_rule = rules.get(f"rules_clock_layers({args.level})")
    report = [f"Rule check of {args.level}: {args.def_path}", ""]
    results = []
    if clock_rule != TRUNK_LAYERS[args.level]:
        results.append(("trunks", [f"the rules put clock trunks on {clock_rule}"], "clock layer range differs from the architecture's"))
    results.append(check_trunks(design, args.level, layers, report))
    results.append(check_padding(design, macros, rules, report))
    if args.level == "l1_cluster":
        results.append(check_reserved(design, layers, rules, report))
    else:
        used = {item[1] for items in design["wires"].values() for item in items if item[0] == "wire"}
        above = sorted(used - set(list(layers)[:list(layers).index("M5") + 1]))
        results.append(("reserved", [f"wires on {', '.join(above)}"] if above else [],
                        "the tile routes above M5, under the top's reserved tracks"))
        report.append(f"reserved tracks: not part of the tile, which routes on {', '.join(sorted(used))}")

    report.append("")
    failed = 0
    for name, faults, summary in results:
        if faults:
            failed += 1
            report.append(f"FAIL {name}: {len(faults)} violations, {summary}")
            report.extend(f"    {fault}" for fault in faults[:50])
            if len(faults) > 50:
                report.append(f"    and {len(faults) - 50} more")
        else:
            report.append(f"PASS {name}: 0 violations")
    report.append("")
    report.append(f"{len(results) - failed} passed, {failed} failed")
    text = "\n".join(report) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
