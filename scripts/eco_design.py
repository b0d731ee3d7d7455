#!/usr/bin/env python3
"""Writes the ECO's design description: the top's, with every source, bench
and model path moved into the ECO's patched copy of the sources."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True, help="the patched copy, relative to the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.src, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    moved_path = os.path.join(args.src, path)
    if not os.path.exists(moved_path):
        sys.exit(f"eco_design: FAIL, {moved_path} is not in the patched copy")
    return moved_path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
