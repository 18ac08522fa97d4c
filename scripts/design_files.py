#!/usr/bin/env python3
"""Print the RTL files of a design JSON, one line, in the order given."""
import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
