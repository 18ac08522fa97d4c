#!/usr/bin/env python3
"""Copy a flat Verilog netlist from stdin to stdout with one output port turned into an inner wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# The module header lists the port by name; its declaration gives direction and range.
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_output: {port} is not a port")
names.remove(port)
text = text[: header.start(1)] + ", ".join(names) + text[header.end(1) :]

declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
text, count = declaration.subn(lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
if count != 1:
    sys.exit(f"drop_output: no output declaration of {port}")
sys.stdout.write(text)
