#!/usr/bin/env python3
"""Hold a placed level (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from fnmatch import fnmatchcase

# Targets of the architecture, as opposed to the flow's choices that are read from its settings
TARGETS = {
    "l1_tile": {
        "top_layer": "M5",
        "clock_layers": "M4-M5",
        "utilization": 0.47,
        "placed_utilization": (0.45, 0.62),
        "srams": 16,
        "sram_rows": 2,
        "chains": 8,
        "aspect": 0.05,
    },
    "l1_cluster": {
        "top_layer": "M7",
        "clock_layers": "M6-M7",
        "tiles": 8,
        "channel": 12.0,
        "least_gap": 4.0,
        "chains": 6,
        "channel_utilization": 0.60,
    },
}
RESERVED_EVERY = 4


class Findings:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, condition, name, message):
        if condition:
            self.passed += 1
        else:
            self.failed.append(f"{name}: {message}")
        return condition


# Readers

def tcl_sets(path):
    """The plain 'set NAME VALUE' lines of a Tcl file, values as strings; braced values may span lines."""
    values = {}
    with open(path) as handle:
        text = handle.read()
    position = 0
    pattern = re.compile(r"^set\s+(\S+)\s+", re.M)
    while True:
        found = pattern.search(text, position)
        if not found:
            break
        name = found.group(1)
        start = found.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            values[name] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            values[name] = text[start:end].split(";")[0].strip()
            position = end
    return values


def tcl_list(value):
    items, depth, word = [], 0, ""
    for char in value:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if depth == 0 and char.isspace():
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "signal_pins": 0}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not pin:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and pin and words[1:2] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        macro["signal_pins"] += 1
                    pin = None
    return macros


ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


def def_sections(path):
    """Yield (section, statement) for the statements of a DEF, each without its closing ';'."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None or not buffer:
                head = stripped.split()[0]
                if head == "END" and section and stripped.split()[1:2] == [section]:
                    section = None
                    continue
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS") and section is None:
                    section = head
                    continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(buffer)[:-1].strip()
                buffer = []
                yield section, statement


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": [], "stripes": defaultdict(list), "units": 1000}
    for section, statement in def_sections(path):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "TRACKS":
                design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            entry = {"master": master, "placed": None}
            if place:
                entry.update(status=place.group(1), placed=(int(place.group(2)), int(place.group(3))), orient=place.group(4))
            design["components"][name] = entry
        elif section == "PINS":
            name = words[1]
            entry = {"net": re.search(r"\+ NET (\S+)", statement).group(1)}
            use = re.search(r"\+ USE (\S+)", statement)
            entry["use"] = use.group(1) if use else "SIGNAL"
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if layer and place:
                x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
                x, y = int(place.group(2)), int(place.group(3))
                centre = transform((x1 + x2) / 2, (y1 + y2) / 2, place.group(4))
                entry.update(layer=layer.group(1), centre=(x + centre[0], y + centre[1]))
            design["pins"][name] = entry
        elif section == "NETS":
            name = words[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        elif section == "SPECIALNETS":
            net = words[1]
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
                design["stripes"][net].append((layer, int(width), int(x1), int(y1), x2, y2))
    return design


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x)}[orient]


def unescape(name):
    return name.replace("\\", "")


def box(design, name, macros):
    entry = design["components"][name]
    width, height = macros[entry["master"]]["size"]
    units = design["units"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["placed"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bus_bits(design, signal):
    bits = {}
    for name in design["pins"]:
        found = re.fullmatch(re.escape(signal) + r"\[(\d+)\]", name)
        if found:
            bits[int(found.group(1))] = name
    return bits


# Checks

def check_layers(findings, level, settings, rules, toml_path):
    target = TARGETS[level]
    with open(toml_path, "rb") as handle:
        configuration = tomllib.load(handle)
    routing_top = configuration.get("routing", {}).get("top_layer")
    findings.check(routing_top in (None, target["top_layer"]), "layers",
                   f"sign-off configuration routes to {routing_top}, the floorplan to {target['top_layer']}")
    findings.check(settings.get("top_layer") == target["top_layer"], "layers",
                   f"settings top_layer {settings.get('top_layer')}, expected {target['top_layer']}")
    findings.check(settings.get("signal_layers", "").endswith("-" + target["top_layer"]), "layers",
                   f"signal layers {settings.get('signal_layers')} do not end at {target['top_layer']}")
    clock = rules.get(f"rules_clock_layers({level})")
    findings.check(clock == target["clock_layers"], "layers", f"clock trunks on {clock}, expected {target['clock_layers']}")


def check_padding(findings, design, macros, rules, units):
    padded = set(tcl_list(rules.get("rules_padded_masters", "")))
    expected = {name for name, macro in macros.items() if macro["class"] == "CORE" and macro["signal_pins"] >= 6}
    findings.check(padded == expected, "padding",
                   f"rules pad {len(padded)} masters, the cell LEFs have {len(expected)} with six or more signal pins")
    site = round(0.054 * units)
    rows = defaultdict(list)
    for name, entry in design["components"].items():
        macro = macros.get(entry["master"])
        if entry["placed"] is None or macro is None or macro["class"] != "CORE":
            continue
        x, y = entry["placed"]
        rows[y].append((x, x + round(macro["size"][0] * units), entry["master"] in padded, name))
    tight = []
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < site:
                tight.append(left[3] if left[2] else right[3])
    findings.check(not tight, "padding",
                   f"{len(tight)} padded cells touch a neighbour, such as {unescape(tight[0]) if tight else ''}")


def check_keepouts(findings, design, macros, settings, block_names, units):
    halo = [round(float(value) * units) for value in tcl_list(settings["halo"])]
    zones = []
    for name in block_names:
        x1, y1, x2, y2 = box(design, name, macros)
        zones.append((x1 - halo[0], y1 - halo[1], x2 + halo[0], y2 + halo[1]))
    inside = []
    for name, entry in design["components"].items():
        macro = macros.get(entry["master"])
        if entry["placed"] is None or macro is None or macro["class"] != "CORE":
            continue
        cell = box(design, name, macros)
        if any(overlap(cell, zone) for zone in zones):
            inside.append(name)
    findings.check(not inside, "keep-outs",
                   f"{len(inside)} cells inside a macro's halo, such as {unescape(inside[0]) if inside else ''}")


def core_pin_order(pin_order):
    fields = []
    with open(pin_order) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if line:
                fields.append((line[0], int(line[1])))
    return fields


def check_edge(findings, design, names, edge, layer, label):
    x1, y1, x2, y2 = design["die"]
    wrong = []
    for name in names:
        pin = design["pins"].get(name)
        if pin is None or "centre" not in pin:
            wrong.append(f"{name} (not placed)")
            continue
        x, y = pin["centre"]
        near = {"north": y2 - y, "south": y - y1, "west": x - x1, "east": x2 - x}[edge]
        if near > 1000 or pin["layer"] != layer:
            wrong.append(f"{name} on {pin['layer']} at ({x / 1000:.3f}, {y / 1000:.3f})")
    findings.check(not wrong, "pins", f"{len(wrong)} {label} pins off the {edge} edge or {layer}, such as {wrong[0] if wrong else ''}")


def check_core_pins(findings, design, fields, cores, edge_of_core, layer):
    for edge in sorted(set(edge_of_core(core) for core in range(cores))):
        ordered = []
        for core in range(cores):
            if edge_of_core(core) != edge:
                continue
            for signal, width in fields:
                ordered.extend(f"{signal}[{width * core + bit}]" for bit in range(width))
        check_edge(findings, design, ordered, edge, layer, f"core ({edge})")
        placed = [design["pins"][name]["centre"][0] for name in ordered
                  if name in design["pins"] and "centre" in design["pins"][name]]
        backwards = [ordered[index + 1] for index in range(len(placed) - 1) if placed[index + 1] <= placed[index]]
        findings.check(not backwards and len(placed) == len(ordered), "pin order",
                       f"{len(backwards)} core pins on the {edge} edge out of the pin order, such as {backwards[0] if backwards else ''}")


def follow_chains(findings, design, chains, listing):
    """Walk each chain from scan_in[k] over SI and QN, through buffers and inverters, to scan_out[k],
    and compare it with the flow's listing; returns the lengths."""
    loads = defaultdict(list)
    repeaters = defaultdict(list)
    outputs = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                continue
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI":
                loads[net].append(instance)
            elif pin in ("QN", "Y"):
                outputs[(instance, pin)] = net
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                repeaters[net].append((instance, master.startswith("INV")))

    def reach(net, parity):
        found, todo = {}, [(net, parity)]
        while todo:
            current, parity = todo.pop()
            if current is None or current in found:
                continue
            found[current] = parity
            todo.extend((outputs.get((cell, "Y")), parity ^ inverts) for cell, inverts in repeaters.get(current, []))
        return found

    flops = {name for name, entry in design["components"].items() if entry["master"].startswith("SDF")}
    plain = [name for name, entry in design["components"].items() if entry["master"].startswith("DFF")]
    findings.check(not plain, "scan", f"{len(plain)} flops without scan, such as {unescape(plain[0]) if plain else ''}")

    seen = set()
    walked = []
    lengths = {}
    for chain in chains:
        nets = reach(port_net.get(f"scan_in[{chain}]"), 0)
        end = port_net.get(f"scan_out[{chain}]")
        position = 0
        broken = None
        while True:
            stage = [(instance, parity) for net, parity in nets.items() for instance in loads.get(net, []) if instance in flops]
            if len(stage) != 1:
                broken = f"chain {chain} forks or ends after {position} flops, short of scan_out[{chain}]"
                break
            flop, parity = stage[0]
            if flop in seen:
                broken = f"chain {chain} meets {unescape(flop)} a second time"
                break
            seen.add(flop)
            walked.append((str(chain), str(position), flop, str(parity)))
            position += 1
            nets = reach(outputs.get((flop, "QN")), parity ^ 1)
            if end in nets:
                walked.append((str(chain), "out", f"scan_out[{chain}]", str(nets[end])))
                break
        findings.check(broken is None, "chains", broken or "")
        lengths[chain] = position
    findings.check(len(seen) == len(flops), "chains", f"{len(flops) - len(seen)} scan flops are in no chain")

    with open(listing) as handle:
        listed = [tuple(line.split()) for line in handle if line.strip() and not line.startswith("#")]
    differ = [pair for pair in zip(listed, walked) if pair[0] != pair[1]]
    findings.check(not differ and len(listed) == len(walked), "chains",
                   f"the listing differs from the netlist, first at {differ[0] if differ else len(walked)}")
    return lengths


def check_landing(findings, design, rules, layer, units):
    """Supply straps that the top's stacked vias land on lie midway between reserved M7 tracks."""
    period = round(float(rules["rules_reserved_period"]) * units)
    landing = round(float(rules["rules_landing_offset"]) * units)
    for net in ("VDD", "VSS"):
        straps = [stripe for stripe in design["stripes"][net] if stripe[0] == layer]
        off = [stripe[2] for stripe in straps if (stripe[2] - landing) % period]
        findings.check(straps and not off, "supply",
                       f"{len(off)} of {len(straps)} {net} straps on {layer} off the landing tracks, "
                       f"such as x = {off[0] / units if off else ''}")


def check_tile(findings, design, macros, settings, rules, pin_order, chains_file):
    target = TARGETS["l1_tile"]
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / units, (y2 - y1) / units

    # Outline and utilization
    findings.check(float(settings["utilization"]) == target["utilization"], "utilization",
                   f"settings size the tile at {settings['utilization']}, expected {target['utilization']}")
    findings.check(abs(width - height) <= target["aspect"] * max(width, height), "outline",
                   f"tile {width:.3f} x {height:.3f} um is not square")
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    area = 0.0
    for entry in design["components"].values():
        macro = macros.get(entry["master"])
        if macro and macro["class"] in ("CORE", "BLOCK") and not entry["master"].startswith(("FILLER", "DECAP")):
            area += macro["size"][0] * macro["size"][1]
    low, high = target["placed_utilization"]
    utilization = area / core_area
    findings.check(low <= utilization <= high, "utilization", f"placed utilization {utilization:.3f} outside {low} to {high}")
    print(f"tile {width:.3f} x {height:.3f} um, placed utilization {100 * utilization:.1f}%")

    # SRAM rows and pairs
    srams = sorted((name for name, entry in design["components"].items()
                    if entry["master"] == settings["sram_master"]), key=lambda name: box(design, name, macros)[:2])
    findings.check(len(srams) == target["srams"], "macros", f"{len(srams)} SRAMs, expected {target['srams']}")
    rows = defaultdict(list)
    for name in srams:
        rows[design["components"][name]["placed"][1]].append(name)
    findings.check(len(rows) == target["sram_rows"], "macros", f"SRAMs in {len(rows)} rows, expected {target['sram_rows']}")
    for name in srams:
        orient = design["components"][name]["orient"]
        findings.check(orient in ("N", "FN"), "macros", f"{unescape(name)} is {ORIENTATIONS.get(orient, orient)}, not upright")
    for y, members in sorted(rows.items()):
        members.sort(key=lambda name: design["components"][name]["placed"][0])
        for left, right in zip(members[0::2], members[1::2]):
            facing = design["components"][left]["orient"] == "FN" and design["components"][right]["orient"] == "N"
            findings.check(facing, "macros", f"{unescape(left)} and {unescape(right)} do not face their pins into one channel")
            channel = (box(design, right, macros)[0] - box(design, left, macros)[2]) / units
            findings.check(channel >= float(settings["pair_channel"]), "macros",
                           f"channel of {channel:.3f} um between {unescape(left)} and {unescape(right)}")
    if len(rows) == 2:
        (inner_y, _), (outer_y, _) = sorted(rows.items())
        sram_height = macros[settings["sram_master"]]["size"][1] * units
        bands = {"remote": inner_y - y1, "centre": outer_y - inner_y - sram_height, "port": y2 - outer_y - sram_height}
        for band, size in bands.items():
            findings.check(size >= 5 * units, "bands", f"{band} band only {size / units:.3f} um")

    check_keepouts(findings, design, macros, settings, srams, units)

    # Pins: core ports outside, all others inside
    fields = core_pin_order(pin_order)
    check_core_pins(findings, design, fields, 8, lambda core: "north", settings["pin_layer"])
    core_names = {f"{signal}[{width * core + bit}]" for signal, width in fields for core in range(8) for bit in range(width)}
    inner = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and name not in core_names]
    check_edge(findings, design, inner, "south", settings["pin_layer"], "inner")

    check_landing(findings, design, rules, settings["strap_layer"], units)

    # Chains
    groups = tcl_list(settings["scan_groups"])
    chains = [int(index) for index in tcl_list(groups[1])]
    findings.check(len(chains) == target["chains"], "chains", f"{len(chains)} chains, expected {target['chains']}")
    lengths = follow_chains(findings, design, chains, chains_file)
    low, high = (int(value) for value in tcl_list(settings["chain_length"]))
    findings.check(all(low <= length <= high for length in lengths.values()), "chains",
                   f"chain lengths {sorted(set(lengths.values()))} outside {low} to {high}")
    print(f"chains {lengths}")


def check_cluster(findings, design, macros, settings, rules, pin_order, chains_file):
    target = TARGETS["l1_cluster"]
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    print(f"top {(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um")

    tiles = sorted((name for name, entry in design["components"].items() if entry["master"] == settings["tile_master"]),
                   key=lambda name: unescape(name))
    findings.check(len(tiles) == target["tiles"], "macros", f"{len(tiles)} tiles, expected {target['tiles']}")
    period = round(float(rules["rules_reserved_period"]) * units)
    boxes = {name: box(design, name, macros) for name in tiles}
    north = sorted((name for name in tiles if design["components"][name]["orient"] == "N"), key=lambda name: boxes[name][0])
    south = sorted((name for name in tiles if design["components"][name]["orient"] == "FS"), key=lambda name: boxes[name][0])
    findings.check(len(north) == len(south) == len(tiles) // 2, "macros",
                   f"{len(north)} tiles as drawn and {len(south)} mirrored, expected half each")
    for name in tiles:
        findings.check(boxes[name][0] % period == 0, "macros", f"{unescape(name)} at x = {boxes[name][0] / units} is off the reserved period")
    if north and south:
        findings.check(min(boxes[name][1] for name in north) > max(boxes[name][3] for name in south), "macros",
                       "the mirrored row is not south of the other")
        channels = {
            "west": min(boxes[name][0] for name in tiles) - x1,
            "east": x2 - max(boxes[name][2] for name in tiles),
            "north": y2 - max(boxes[name][3] for name in north),
            "south": min(boxes[name][1] for name in south) - y1,
            "spine": min(boxes[name][1] for name in north) - max(boxes[name][3] for name in south),
        }
        for row in (north, south):
            for left, right in zip(row, row[1:]):
                channels[f"gap {unescape(left)}"] = boxes[right][0] - boxes[left][2]
        for channel, size in channels.items():
            findings.check(size <= target["channel"] * units, "channels", f"{channel} channel {size / units:.3f} um is over {target['channel']}")
            if channel.startswith("gap"):
                findings.check(size >= target["least_gap"] * units, "channels", f"{channel} {size / units:.3f} um under {target['least_gap']}")

    check_keepouts(findings, design, macros, settings, tiles, units)

    # Top cells stay in the channels
    cell_area = sum(macros[entry["master"]]["size"][0] * macros[entry["master"]]["size"][1]
                    for entry in design["components"].values()
                    if entry["master"] in macros and macros[entry["master"]]["class"] == "CORE")
    margin = float(settings["core_margin"])
    core_area = ((x2 - x1) / units - 2 * margin) * ((y2 - y1) / units - 2 * margin)
    channel_area = core_area - sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values()) / units / units
    findings.check(cell_area / channel_area <= target["channel_utilization"], "utilization",
                   f"cells fill {100 * cell_area / channel_area:.1f}% of the channels")
    print(f"top cells {cell_area:.1f} um2 in {channel_area:.1f} um2 of channels ({100 * cell_area / channel_area:.1f}%)")

    # Pins
    fields = core_pin_order(pin_order)
    per_row = len(north) * 8
    check_core_pins(findings, design, fields, 2 * per_row, lambda core: "north" if core < per_row else "south",
                    settings["core_pin_layer"])
    core_names = {f"{signal}[{width * core + bit}]" for signal, width in fields for core in range(2 * per_row) for bit in range(width)}
    others = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and name not in core_names]
    check_edge(findings, design, others, "west", settings["west_pin_layer"], "host, APB, clock and scan")

    check_landing(findings, design, rules, "M5", units)

    # One M7 track in four left out
    layer = rules["rules_reserved_layer"]
    pitch = round(float(rules["rules_track_pitch"]) * units)
    offset = round(float(rules["rules_reserved_offset"]) * units)
    patterns = [track for track in design["tracks"] if track[4] == layer and track[0] == "X"]
    free = all(track[3] == period and (track[1] - offset) % period for track in patterns)
    findings.check(len(patterns) == RESERVED_EVERY - 1 and free and period == RESERVED_EVERY * pitch, "tracks",
                   f"{layer} tracks {[(track[1], track[3]) for track in patterns]} do not leave one in {RESERVED_EVERY} free")

    # Chains per clock
    groups = tcl_list(settings["scan_groups"])
    chains = [int(index) for members in groups[1::2] for index in tcl_list(members)]
    findings.check(len(chains) == target["chains"], "chains", f"{len(chains)} chains, expected {target['chains']}")
    lengths = follow_chains(findings, design, chains, chains_file)
    for members in groups[1::2]:
        counts = [lengths[int(index)] for index in tcl_list(members)]
        findings.check(max(counts) - min(counts) <= 1, "chains", f"chains {members} are uneven: {counts}")
    avoid = [pattern.replace("\\", "") for pattern in tcl_list(settings.get("chain_end_avoid", ""))]
    with open(chains_file) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    last = {}
    for chain, position, instance, inverted in rows:
        if position != "out":
            last[chain] = instance
    ends = [name for name in last.values() if any(fnmatchcase(name.replace("\\", ""), pattern) for pattern in avoid)]
    findings.check(not ends, "chains", f"chains end on a synchroniser's first stage: {ends}")
    print(f"chains {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--chains", required=True, help="the flow's listing of the chains")
    parser.add_argument("--signoff", help="the level's sign-off configuration, for its top routing layer")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    settings = tcl_sets(args.settings)
    rules = tcl_sets(args.rules)
    design = read_def(args.def_file)
    findings = Findings()

    check_layers(findings, args.level, settings, rules, args.signoff or f"signoff/{args.level}.toml")
    check_padding(findings, design, macros, rules, design["units"])
    if args.level == "l1_tile":
        check_tile(findings, design, macros, settings, rules, args.pin_order, args.chains)
    else:
        check_cluster(findings, design, macros, settings, rules, args.pin_order, args.chains)

    for failure in findings.failed:
        print(f"FAIL {failure}")
    print(f"{args.level}: {findings.passed} passed, {len(findings.failed)} failed")
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
