#!/usr/bin/env python3
"""Expected scan chains of a final netlist, written as includes of the scan shift testbench"""

import argparse
import re
import sys
from pathlib import Path

CONTROL_INPUTS = {"clk", "pclk", "scan_en", "test_mode", "scan_in"}
HELD_HIGH = {"rst_n", "presetn"}
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(")
PORT = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", re.M)


def read_listing(path):
    """Chains of a listing as {chain: {"stages": [((instance,), inverted)], "out": inverted at scan_out}}."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name, inverted = line.split()
        entry = chains.setdefault(int(chain), {"stages": [], "out": None})
        if position == "out":
            entry["out"] = int(inverted)
        else:
            if int(position) != len(entry["stages"]):
                sys.exit(f"{path}: chain {chain} skips to position {position}")
            entry["stages"].append(((name.replace("\\[", "[").replace("\\]", "]"),), int(inverted)))
    for chain, entry in chains.items():
        if entry["out"] is None:
            sys.exit(f"{path}: chain {chain} has no scan_out line")
    return chains


def split_expression(text):
    """Nets of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    nets = []
    for item in re.findall(r"\\\S+ |[^,\s]+", text):
        nets.append(item.strip())
    return nets


def connections(body):
    """{pin: [nets]} of one instance body, with the nesting of escaped names kept."""
    result = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            return result
        depth = 1
        index = match.end()
        start = index
        while depth:
            char = body[index]
            if char == "\\":
                # An escaped name runs to the next white space and may hold brackets.
                while not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        result[match.group(1)] = split_expression(body[start:index - 1])
        position = index


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^module (\S+)", text, re.M).group(1)
    ports = [(kind, name, int(msb) if msb else None, int(lsb) if lsb else None)
             for kind, msb, lsb, name in PORT.findall(text)]
    instances = [(match.group(1), match.group(2).strip(), match.group(3), match.span(3))
                 for match in INSTANCE.finditer(text)]
    return text, module, ports, instances


def escaped(name):
    """A name as the netlist and a hierarchical reference write it."""
    name = name.lstrip("\\")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def top_chains(netlist, tile_chains, tile_module):
    """The block's chains through the tiles, from its ports and the tile's listing."""
    # The top's listing stops at its own flops. We follow each port through the top's buffers and inverters
    # to a tile, and from that tile's scan_out back to a port, and add the tile's own stages.
    _, _, _, instances = netlist
    loads = {}
    tile_pins = {}
    for master, name, body, _ in instances:
        if is_repeater(master):
            pins = connections(body)
            inverting = "INV" in master
            loads.setdefault(pins["A"][0], []).append(("repeater", pins["Y"][0], inverting))
        elif master == tile_module:
            pins = connections(body)
            for pin in ("scan_in", "scan_out"):
                width = len(pins[pin])
                for offset, net in enumerate(pins[pin]):
                    bit = width - 1 - offset
                    if pin == "scan_in":
                        loads.setdefault(net, []).append(("tile", (name, bit), False))
                    else:
                        tile_pins[(name, bit)] = net

    def follow(net):
        """Ends reached from a net through repeaters: (kind, end, inverted)."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, parity = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), parity))
            for kind, target, inverting in loads.get(net, []):
                if kind == "repeater":
                    todo.append((target, parity ^ inverting))
                else:
                    found.append((kind, target, parity))
        return found

    # The tiles' chains come first on the block's ports
    chains = {}
    for port_bit in range(len(tile_pins)):
        ends = follow(f"scan_in[{port_bit}]")
        if len(ends) != 1 or ends[0][0] != "tile":
            sys.exit(f"scan_in[{port_bit}] reaches {ends or 'nothing'}, not exactly one tile chain")
        _, (tile, bit), parity_in = ends[0]
        ends = follow(tile_pins[(tile, bit)])
        if len(ends) != 1 or ends[0][0] != "port":
            sys.exit(f"{tile} scan_out[{bit}] reaches {ends or 'nothing'}, not exactly one block port")
        _, out_bit, parity_out = ends[0]
        if out_bit != port_bit:
            sys.exit(f"scan_in[{port_bit}] runs through {tile} chain {bit} to scan_out[{out_bit}]")
        inner = tile_chains[bit]
        chains[port_bit] = {
            "stages": [((tile, *names), parity_in ^ inverted) for names, inverted in inner["stages"]],
            "out": parity_in ^ inner["out"] ^ parity_out,
            "through": tile.lstrip("\\") + f" chain {bit}",
        }
    return chains


def write_expect(path, chains):
    count = len(chains)
    if sorted(chains) != list(range(count)):
        sys.exit(f"chains are not numbered 0 to {count - 1}")
    lengths = ", ".join(str(len(chains[index]["stages"])) for index in range(count))
    inverted = ", ".join(str(chains[index]["out"]) for index in range(count))
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int MAX_LENGTH = {max(len(entry['stages']) for entry in chains.values())};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_stages(path, chains):
    lines = ["task automatic check_stages();"]
    for index in sorted(chains):
        for position, (names, inverted) in enumerate(chains[index]["stages"]):
            reference = ".".join(escaped(part) for part in ("dut", *names, "QN"))
            lines.append(f"  check_stage({index}, {position}, {inverted}, {reference});")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def write_dut(path, module, ports):
    lines = []
    pins = []
    for kind, name, msb, lsb in ports:
        pins.append(f"    .{name}({name})")
        if name in CONTROL_INPUTS or name == "scan_out":
            continue
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if kind == "input":
            value = "'1" if name in HELD_HIGH else "'0"
            lines.append(f"logic {width}{name} = {value};")
        else:
            lines.append(f"wire {width}{name};")
    lines.append(f"{module} dut (\n" + ",\n".join(pins) + "\n);")
    Path(path).write_text("\n".join(lines) + "\n")


def rewire(netlist, listing, chain, position, out_path):
    """Copy the netlist with the SI of one stage taken from the SI net of the stage before it."""
    text, _, _, instances = netlist
    stages = listing[chain]["stages"]
    if not 0 < position < len(stages):
        sys.exit(f"chain {chain} has no stage {position} with a stage before it")
    bodies = {name: (body, span) for _, name, body, span in instances}

    def si_net(stage):
        name = escaped(stage[0][0]).strip()
        if name not in bodies:
            sys.exit(f"no instance {stage} in the netlist")
        return name, connections(bodies[name][0])["SI"][0]

    _, earlier = si_net(stages[position - 1])
    name, current = si_net(stages[position])
    body, (start, end) = bodies[name]
    changed = re.sub(r"\.SI\(" + re.escape(current) + r"\s*\)", lambda _: f".SI({earlier})", body, count=1)
    if changed == body:
        sys.exit(f"{stages[position][0][0]}: SI pin not found")
    text = text[:start] + changed + text[end:]
    Path(out_path).write_text(text)
    print(f"rewired {stages[position][0][0]}: SI from {current} to {earlier}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--listing", required=True, help="chain listing of the level")
    parser.add_argument("--tile-netlist", help="final netlist of the tile, for the top")
    parser.add_argument("--tile-listing", help="chain listing of the tile, for the top")
    parser.add_argument("--out", required=True, help="folder for the include files")
    parser.add_argument("--rewire", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="write a copy of the netlist with that stage's SI moved back by one")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = read_netlist(args.netlist)
    _, module, ports, _ = netlist
    listing = read_listing(args.listing)

    chains = {index: dict(entry, through="own") for index, entry in listing.items()}
    if args.tile_listing:
        tile_module = read_netlist(args.tile_netlist)[1]
        chains.update(top_chains(netlist, read_listing(args.tile_listing), tile_module))

    if args.rewire:
        rewire(netlist, listing, *args.rewire, out / Path(args.netlist).name)

    write_expect(out / "scan_shift_expect.svh", chains)
    write_stages(out / "scan_shift_stages.svh", chains)
    write_dut(out / "scan_shift_dut.svh", module, ports)
    with open(out / "chains.txt", "w") as table:
        table.write("chain stages inverted through\n")
        for index in sorted(chains):
            entry = chains[index]
            table.write(f"{index} {len(entry['stages'])} {entry['out']} {entry['through']}\n")
    print(f"{module}: {len(chains)} chains, {sum(len(entry['stages']) for entry in chains.values())} stages")


if __name__ == "__main__":
    main()
