#!/usr/bin/env python3
"""Design file of the patched copy, with its sources named from the project's root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the patched copy")
parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Sources that the patches may touch come from the copy; the SRAM model and the spec stay where they are.
copied = ("rtl/", "tb/")

def moved(path):
    return f"{args.prefix}/{path}" if path.startswith(copied) else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
