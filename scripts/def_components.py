"""Units, die and placed components of a DEF, read line by line so that other sections never interfere."""

import re

PLACED = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def read_components(path):
    units, die, components = 1000, None, {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1].endswith(";"):
                place = PLACED.search(" ".join(statement))
                components[statement[1]] = {
                    "master": statement[2],
                    "placed": (int(place.group(1)), int(place.group(2))) if place else None,
                    "orient": place.group(3) if place else None,
                }
                statement = []
    if die is None:
        raise SystemExit(f"FAIL: {path} has no DIEAREA")
    return units, die, components
