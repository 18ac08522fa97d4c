"""Power of one level by cell class, from a sign-off run's figures, per-instance power and activity, and the
level's DEF for the clock nets and the registers behind each clock gate."""

import argparse
import json
import re
from collections import defaultdict

CLASSES = [
    ("sram", "SRAM macros"),
    ("clock_buffer", "Clock tree buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("register", "Registers"),
    ("hold", "Hold buffers"),
    ("setup_repair", "Setup repair buffers and inverters"),
    ("design_repair", "Slew and load repair buffers"),
    ("port_buffer", "Port buffers"),
    ("synth_buffer", "Buffers and inverters of synthesis"),
    ("logic", "Other logic"),
    ("tie", "Tie cells"),
]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SETUP_REPAIR = re.compile(r"^(rebuffer|split|remap|clone|gate_clone|sizeup|swap)\d*")
DESIGN_REPAIR = re.compile(r"^(load_slew|max_cap|max_length|wire|fanout|slew)\d*")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")


def read_def(path):
    """Masters of the components, and for each net its pins and whether it is a clock net."""
    masters, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                text = " ".join(statement)
                head = text.split(" + ", 1)[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[statement[1]] = {"pins": pins, "clock": "+ USE CLOCK" in text}
            statement = []
    return masters, nets


def unescape(name):
    return name.replace("\\", "")


def classify(name, master, clock_drivers):
    leaf = name.split(".")[-1]
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("ICG"):
        return "clock_gate"
    if REGISTER.match(master):
        return "register"
    if master.startswith("TIE"):
        return "tie"
    if BUFFER.match(master):
        if name in clock_drivers:
            return "clock_buffer"
        if leaf.startswith("hold"):
            return "hold"
        if SETUP_REPAIR.match(leaf):
            return "setup_repair"
        if DESIGN_REPAIR.match(leaf):
            return "design_repair"
        if PORT_BUFFER.match(leaf):
            return "port_buffer"
        return "synth_buffer"
    return "logic"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line.strip())
            if not found:
                raise SystemExit(f"FAIL: {path}:{number}: unread line")
            activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise SystemExit(f"FAIL: {path} holds no activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="sign-off folder of the level (build/signoff/NAME)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--json", help="write the table as JSON here too")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    masters, nets = read_def(args.def_path)
    activity = read_activity(f"{args.run}/activity/activity.tcl")

    # Drivers of clock nets, and the clock pins that each clock net reaches
    clock_drivers = set()
    driven = {}
    for net in nets.values():
        if not net["clock"]:
            continue
        for inst, pin in net["pins"]:
            master = masters.get(inst, "")
            if pin in ("Y", "GCLK") and (BUFFER.match(master) or master.startswith("ICG")):
                clock_drivers.add(unescape(inst))
                driven[unescape(inst)] = net["pins"]

    # Registers behind each clock gate, through the tree below it
    gated = set()

    def registers_below(inst):
        count, todo, seen = 0, [inst], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in driven.get(current, []):
                name = unescape(load)
                master = masters.get(load, "")
                if pin in ("Y", "GCLK") or load == "PIN":
                    continue
                if REGISTER.match(master):
                    count += 1
                    gated.add(name)
                elif BUFFER.match(master) or master.startswith("ICG"):
                    todo.append(name)
        return count

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    registers = {}
    gates = []
    with open(f"{args.run}/power/instances.tsv") as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit("FAIL: unexpected header in instances.tsv")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"FAIL: instances.tsv:{number}: unread line")
            name, master = fields[0], fields[1]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            values = [float(value) * 1e3 for value in fields[2:]]
            kind = classify(name, master, clock_drivers)
            if master == args.level or (masters.get(name) is None and kind == "logic" and values[3] == 0):
                kind = "hard_block"
            row = totals[kind]
            row[0] += 1
            for index in range(4):
                row[index + 1] += values[index]
            if kind == "register":
                registers[name] = (name.split(".")[0] if "." in name else "(top)", values[3])
            if kind == "clock_gate":
                clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
                gclk = activity.get(f"{name}.GCLK", (0.0, 0.0))[0]
                gates.append((name, registers_below(name), gclk / clock if clock else 0.0))

    print(f"{args.level}: sign-off power {figures['power_mw']:.3f} mW (internal {figures['internal_power_mw']:.3f}, "
          f"switching {figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}; clock "
          f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, combinational "
          f"{figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f})")
    print(f"{'class':40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    names = dict(CLASSES)
    names["hard_block"] = "Hardened blocks (their own runs)"
    total = 0.0
    for kind, _ in CLASSES + [("hard_block", "")]:
        if kind not in totals:
            continue
        count, internal, switching, leakage, power = totals[kind]
        total += power
        print(f"{names[kind]:40s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {power:8.3f}")
    print(f"{'Sum of the instances':40s} {'':7s} {'':9s} {'':9s} {'':8s} {total:8.3f}")
    for name, (unit, power) in registers.items():
        row = units[unit]
        row[0] += 1
        row[1] += power
        if name not in gated:
            row[2] += 1
            row[3] += power
    print()
    print("Registers by unit, all and outside every clock gate (count, mW): " + ", ".join(
        f"{unit} {count} ({power:.3f}), {free} ({free_power:.3f})"
        for unit, (count, power, free, free_power) in sorted(units.items(), key=lambda item: -item[1][1])))
    closed = [gate for gate in gates if gate[2] < 0.999]
    print(f"Clock gates: {len(gates)}, with {sum(gate[1] for gate in gates)} registers below them; "
          f"{len(closed)} closed in some workload cycles, with {sum(gate[1] for gate in closed)} registers "
          f"(open in {100 * sum(gate[2] * gate[1] for gate in closed) / max(1, sum(gate[1] for gate in closed)):.1f}% "
          f"of cycles on average, weighted by registers)")
    if args.json:
        json.dump({"figures": {key: value for key, value in figures.items() if key.endswith("power_mw")},
                   "classes": {kind: totals[kind] for kind in totals},
                   "gates": gates}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
