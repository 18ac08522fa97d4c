#!/usr/bin/env python3
"""Functional patch of a routed block: the fan-in cones that differ between two syntheses.

Both netlists are read flat. Every input of a register, clock gate, macro or other named cell, and every
output port, is a sink; its cone is the combinational logic behind it, down to ports and the outputs of named
cells. Two cones are equal when their gates, pins and leaves are equal. A sink whose cone differs, or that is
new, gets the new cone whole, down to its leaves. No net inside a cone is taken from the routed database by
name, since repair there has turned some nets around behind inverter pairs under their old names. The result
is a Tcl file of cells, connections and new registers that flow/l1_cluster/lock.tcl applies.
"""
import argparse
import fnmatch
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
AUTO_NAME = re.compile(r"^_\d+_$")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-F]+)$")


def fail(message):
    sys.exit(f"eco_cones: {message}")


def normal(name):
    """A cell's name without escapes and without the synthesis suffix of its register type."""
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def function(master):
    """A cell's function, without its drive strength and threshold flavour."""
    return re.sub(r"xp?\d+(p\d+)?f?$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")
    return pattern.findall(text)


class Netlist:
    def __init__(self, path, top):
        self.cells = {}          # name -> (master, {pin: bit})
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.widths = {}
        self.read(path, top)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                bit = self.find(bit)
                if self.is_output(master, pin):
                    if bit in self.driver:
                        fail(f"{path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin.split("[")[0] in self.macro_outputs[master]
        return pin in OUTPUT_PINS

    macro_outputs = {}

    def bits(self, items):
        """Bits of one connection, most significant first."""
        result = []
        index = 0

        def expression():
            nonlocal index
            token = items[index]
            if token == "{":
                index += 1
                parts = []
                while items[index] != "}":
                    if items[index] == ",":
                        index += 1
                        continue
                    parts.extend(expression())
                index += 1
                return parts
            index += 1
            match = CONSTANT.match(token)
            if match:
                width, base, digits = int(match.group(1)), match.group(2), match.group(3)
                value = int(digits, 16 if base == "h" else 2)
                return [f"1'b{(value >> shift) & 1}" for shift in reversed(range(width))]
            name = token.rstrip()
            if index < len(items) and items[index] == "[":
                high = int(items[index + 1])
                if items[index + 2] == ":":
                    low = int(items[index + 3])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{name}[{high}]"]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while index < len(items):
            result.extend(expression())
        return result

    def read(self, path, top):
        with open(path) as handle:
            words = tokens(handle.read())
        start = None
        for index in range(len(words) - 1):
            if words[index] == "module" and words[index + 1] == top:
                start = index
                break
        if start is None:
            fail(f"{path}: no module {top}")
        index = words.index(";", start) + 1
        while words[index] != "endmodule":
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if width:
                        self.widths[name] = width
                    if keyword in ("input", "output"):
                        names = self.bits([name]) if width else [name]
                        (self.inputs if keyword == "input" else self.outputs).update(names)
            elif keyword == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    if target != source:
                        self.alias[target] = source
            else:
                master, name = statement[0], statement[1].lstrip("\\")
                pins = {}
                position = 3
                while position < len(statement) - 1:
                    if statement[position] == ".":
                        pin = statement[position + 1]
                        depth = 0
                        close = position + 2
                        while True:
                            if statement[close] == "(":
                                depth += 1
                            elif statement[close] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            close += 1
                        connection = self.bits(statement[position + 3:close])
                        if len(connection) == 1:
                            pins[pin] = connection[0]
                        else:
                            for offset, bit in enumerate(reversed(connection)):
                                pins[f"{pin}[{offset}]"] = bit
                        position = close + 1
                    else:
                        position += 1
                self.cells[name] = (master, pins)

    def is_gate(self, name):
        return AUTO_NAME.match(name) is not None

    def sinks(self):
        """Input pins of every named cell but clock pins, and every output port."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.is_gate(name):
                continue
            for pin, bit in pins.items():
                if not self.is_output(master, pin) and pin not in ("CLK", "clk"):
                    result[("pin", normal(name), pin)] = self.find(bit)
        for port in self.outputs:
            result[("port", port)] = self.find(port)
        return result


def leaf_of(netlist, bit):
    """The leaf that a net is, or None for a gate's output."""
    if bit.startswith("1'b"):
        return ("const", bit[3:])
    if bit in netlist.inputs:
        return ("port", bit)
    driver = netlist.driver.get(bit)
    if driver is None:
        fail(f"net {bit} has no driver")
    name, pin = driver
    if netlist.is_gate(name):
        return None
    return ("cell", normal(name), pin)


def signatures(netlist):
    memo = {}

    def signature(bit):
        bit = netlist.find(bit)
        if bit in memo:
            return memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = leaf_of(netlist, top)
            if leaf is not None:
                memo[top] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            inputs = sorted((p, netlist.find(b)) for p, b in pins.items() if not netlist.is_output(master, p))
            missing = [b for _, b in inputs if b not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = ("gate", function(master), pin, tuple((p, memo[b]) for p, b in inputs))
            stack.pop()
        return memo[bit]

    return signature


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the routed design")
    parser.add_argument("--new", required=True, help="synthesis of the patched design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of each macro, for its pin directions")
    parser.add_argument("--scope", required=True, help="pattern of the cells whose inputs the change may reach")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--keep", nargs="*", default=[],
                        help="patterns of named cells that the routed design keeps, although the new synthesis has none")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for lef in args.macro_lef:
        macro = None
        pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    Netlist.macro_outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    Netlist.macro_outputs[macro].add(pin)

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    old_signature = signatures(old)
    new_signature = signatures(new)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    old_cells = {normal(name): master for name, (master, _) in old.cells.items() if not old.is_gate(name)}
    new_cells = {normal(name): (name, master) for name, (master, _) in new.cells.items() if not new.is_gate(name)}
    added = sorted(name for name in new_cells if name not in old_cells)
    kept = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep)
    removed = sorted(name for name in old_cells if name not in new_cells and not kept(name))
    if removed:
        fail(f"named cells that the patched design no longer has: {' '.join(removed)}")
    for name in new_cells:
        if name in old_cells and function(old_cells[name]) != function(new_cells[name][1]):
            fail(f"{name} is a {old_cells[name]} in the old netlist and a {new_cells[name][1]} in the new one")

    # Synthesis maps the unchanged logic afresh too, so only sinks inside the scope are compared; equivalence
    # of the changed block with the new synthesis covers the rest.
    changed = []
    outside = 0
    for sink, bit in sorted(new_sinks.items()):
        if sink[0] == "port" or not fnmatch.fnmatchcase(sink[1], args.scope):
            if sink not in old_sinks:
                fail(f"new sink {sink} outside the scope")
            outside += old_signature(old_sinks[sink]) != new_signature(bit)
            continue
        if sink not in old_sinks:
            if sink[0] == "port":
                fail(f"new output port {sink[1]}")
            if sink[1] not in added:
                fail(f"new input {sink[2]} on the existing cell {sink[1]}")
        elif old_signature(old_sinks[sink]) == new_signature(bit):
            continue
        changed.append((sink, bit))
    for sink in old_sinks:
        if sink not in new_sinks and not (sink[0] == "pin" and kept(sink[1])):
            fail(f"sink {sink} is gone in the new netlist")

    # The new logic, from each changed sink down to its leaves
    gates = {}
    nets = {}

    def reference(bit):
        bit = new.find(bit)
        leaf = leaf_of(new, bit)
        if leaf is not None:
            if leaf[0] == "cell" and leaf[1] in added:
                return ("new", new_net(bit))
            if leaf[0] == "port":
                return ("port", leaf[1])
            if leaf[0] == "const":
                return ("const", leaf[1])
            return ("pin", leaf[1], leaf[2])
        name, pin = new.driver[bit]
        if name not in gates:
            gates[name] = None
            master, pins = new.cells[name]
            gates[name] = (master, {p: (new_net(b) if new.is_output(master, p) else reference(b)) for p, b in pins.items()})
        return ("new", new_net(bit))

    def new_net(bit):
        bit = new.find(bit)
        if bit not in nets:
            nets[bit] = f"{args.prefix}_net_{len(nets)}"
        return nets[bit]

    connections = []
    for sink, bit in changed:
        connections.append((sink, reference(bit)))

    registers = []
    for name in added:
        original, master = new_cells[name]
        pins = new.cells[original][1]
        database_name = original.replace("[", "\\[").replace("]", "\\]")
        registers.append((database_name, master, {p: (("new", new_net(b)) if new.is_output(master, p) else None)
                                          for p, b in pins.items()}))

    def tcl(item):
        return "{" + " ".join(str(part) for part in item) + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"# {len(changed)} changed sinks, {len(gates)} new gates, {len(added)} new registers\n")
        out.write("set eco_gates {\n")
        for index, (name, (master, pins)) in enumerate(sorted(gates.items(), key=lambda item: int(item[0].strip("_")))):
            body = " ".join(f"{{{pin} {tcl(ref) if isinstance(ref, tuple) else tcl(('new', ref))}}}"
                            for pin, ref in sorted(pins.items()))
            out.write(f"    {{{args.prefix}_{index} {master} {{{body}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, pins in registers:
            outputs = " ".join(f"{{{pin} {tcl(ref)}}}" for pin, ref in sorted(pins.items()) if ref)
            out.write(f"    {{{{{name}}} {master} {{{outputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for sink, ref in connections:
            if sink[0] == "port":
                out.write(f"    {{port {{{sink[1]}}} {tcl(ref)}}}\n")
            else:
                out.write(f"    {{pin {{{sink[1]}}} {sink[2]} {tcl(ref)}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(changed)} changed sinks, {len(gates)} new gates, {len(added)} new registers; "
          f"{outside} sinks outside {args.scope} mapped differently, left as they are")
    for sink, _ in changed:
        print("  changed:", " ".join(sink[1:]))


if __name__ == "__main__":
    main()
