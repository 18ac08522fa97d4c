"""Compare the worst slack that OpenSTA reads from the hand-off views with the sign-off run's figures."""

import argparse
import json
import os
import re
import sys

TOLERANCE_PS = 2.0
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def signoff_slacks(path, mode, corner):
    with open(path) as handle:
        report = json.load(handle)
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    slacks = {}
    for check in ("setup", "hold"):
        values = []
        for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
            if name not in items:
                raise ValueError(f"{path} has no slack item {name}")
            match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns", items[name])
            if not match:
                raise ValueError(f"{path}: unread slack item {name}: {items[name]}")
            values.append(float(match.group(1)) * 1000)
        slacks[check] = min(values)
    return slacks


def handoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] not in ("setup", "hold"):
                raise ValueError(f"{path}: unread line: {line.rstrip()}")
            slacks[words[0]] = float(words[1])
    if set(slacks) != {"setup", "hold"}:
        raise ValueError(f"{path} lacks setup or hold")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the folder of the sign-off runs, one per level")
    parser.add_argument("--results", required=True, help="the folder of the OpenSTA results, LEVEL.MODE.ROLE.txt")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'case':28} {'check':6} {'hand-off ps':>12} {'sign-off ps':>12} {'difference':>11}"]
    faults = 0
    for case in args.cases:
        level, mode, role = case.split(".")
        try:
            ours = handoff_slacks(os.path.join(args.results, f"{case}.txt"))
            theirs = signoff_slacks(os.path.join(args.signoff, level, "report.json"), mode, CORNERS[role])
        except (OSError, ValueError, KeyError) as error:
            lines.append(f"{case:28} FAIL   {error}")
            faults += 1
            continue
        for check in ("setup", "hold"):
            difference = ours[check] - theirs[check]
            if abs(difference) <= TOLERANCE_PS:
                verdict = ""
            else:
                verdict = "  FAIL"
                faults += 1
            lines.append(f"{case:28} {check:6} {ours[check]:12.2f} {theirs[check]:12.2f} {difference:11.2f}{verdict}")

    verdict = "PASS" if not faults else "FAIL"
    lines.insert(0, f"{verdict}: {faults} of {2 * len(args.cases)} slacks differ from sign-off by more than "
                    f"{TOLERANCE_PS} ps or could not be read\n")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
