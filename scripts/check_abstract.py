#!/usr/bin/env python3
"""Hold a block's LEF abstract to the reserved tracks of the rules and to its supply pins."""

import argparse
import sys

from check_floorplan import tcl_sets
from check_rules import routing_layers

SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
LISTED = 20


def read_abstract(path):
    """Each macro's size, with its pin and obstruction rectangles as (owner, layer, x1, y1, x2, y2)."""
    macros = {}
    name = macro = owner = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, macro = words[1], {"size": None, "rects": []}
                macros[name] = macro
                owner = layer = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner, layer = words[1], None
            elif words[0] == "OBS":
                owner, layer = "OBS", None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if owner is None or layer is None:
                    raise ValueError(f"{path}:{number}: a shape outside a pin or obstruction layer")
                values = [float(word) for word in words[1:] if word != "MASK"]
                if words[0] == "RECT":
                    values = values[-4:]
                    if len(values) != 4:
                        raise ValueError(f"{path}:{number}: a rectangle needs four numbers")
                    x1, y1, x2, y2 = values
                else:
                    # the polygon's bounding box, which can only overstate what it covers
                    if len(values) % 2:
                        values = values[1:]
                    xs, ys = values[0::2], values[1::2]
                    x1, y1, x2, y2 = min(xs), min(ys), max(xs), max(ys)
                macro["rects"].append((owner, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "END" and words[1:] == [owner]:
                owner = layer = None
            elif words[0] == "END" and words[1:] == [name]:
                name = macro = owner = layer = None
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech", required=True, help="technology LEF, for the reserved layer's width")
    parser.add_argument("--rules", required=True, help="the generated rules file")
    args = parser.parse_args()

    try:
        rules = tcl_sets(args.rules)
        reserved = rules["rules_reserved_layer"]
        axis = rules["rules_reserved_axis"]
        period = float(rules["rules_reserved_period"])
        offset = float(rules["rules_reserved_offset"])
        half = routing_layers(args.tech)[reserved] / 2
        macros = read_abstract(args.lef)
    except (OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"check_abstract: FAIL, cannot read the inputs: {error}")
    if not macros:
        sys.exit(f"check_abstract: FAIL, no macro in {args.lef}")

    faults, rects, tracks = [], 0, 0
    across = 0 if axis == "x" else 1
    for name, macro in macros.items():
        if macro["size"] is None:
            faults.append(f"{name}: no SIZE")
            continue
        span, length = macro["size"] if across == 0 else macro["size"][::-1]
        tracks += int((span - offset) // period) + 1 if span >= offset else 0
        rects += len(macro["rects"])

        # Each reserved track is its centre line and half the wire width on either side, over the whole block.
        for owner, layer, *box in macro["rects"]:
            if layer != reserved:
                continue
            low, high = box[across], box[across + 2]
            along_low, along_high = box[1 - across], box[3 - across]
            if along_high <= 0 or along_low >= length:
                continue
            index = max(0, int((low - half - offset) // period))
            while (centre := offset + index * period) <= min(high + half, span):
                if low < centre + half and high > centre - half:
                    kind = "obstruction" if owner == "OBS" else f"pin {owner}"
                    faults.append(f"{name}: {kind} {layer} {' '.join(f'{value:.3f}' for value in box)} "
                                  f"on the reserved track at {axis} = {centre:.3f}")
                    break
                index += 1

        for net in SUPPLY_NETS:
            layers = {layer for owner, layer, *_ in macro["rects"] if owner == net}
            for layer in SUPPLY_LAYERS:
                if layer not in layers:
                    faults.append(f"{name}: {net} has no pin shapes on {layer}")

    if faults:
        print(f"check_abstract: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} in {args.lef}")
        for fault in faults[:LISTED]:
            print(f"    {fault}")
        if len(faults) > LISTED:
            print(f"    and {len(faults) - LISTED} more")
        sys.exit(1)
    print(f"check_abstract: PASS, {rects} rectangles read, {tracks} reserved {reserved} tracks checked, "
          f"{' and '.join(SUPPLY_NETS)} pinned on {' and '.join(SUPPLY_LAYERS)}")


if __name__ == "__main__":
    main()
