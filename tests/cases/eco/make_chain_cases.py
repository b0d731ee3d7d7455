#!/usr/bin/env python3
"""Write the bad chain lists on which the floorplan check of a final layout must fail.

Each case is a level folder under OUT/CASE that links the ECO's final DEF and
views and the partitions of the given build, with a chain list changed:

- unstitched: the last flop of the longest chain is left off the list, as an
  ECO that places a new flop but does not stitch it would leave it;
- ring_clock: the longest core-clock chain is listed as a ring clock chain.
"""

import argparse
import json
import os


def link(target, name):
    os.makedirs(os.path.dirname(name), exist_ok=True)
    if os.path.lexists(name):
        os.remove(name)
    os.symlink(os.path.relpath(target, os.path.dirname(name)), name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", required=True, help="the ECO's level folder, with oau and the partitions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = os.path.join(args.levels, "oau", "layout")
    with open(os.path.join(layout, "scan_chains.json")) as handle:
        original = json.load(handle)
    chains = original["chains"]
    longest = max(chains, key=lambda chain: chain["length"])
    core = max((chain for chain in chains if chain["clock"] != "ring_clk"), key=lambda chain: chain["length"])

    for case in ("unstitched", "ring_clock"):
        listed = json.loads(json.dumps(original))
        chain = next(item for item in listed["chains"] if item["index"] == (longest if case == "unstitched" else core)["index"])
        if case == "unstitched":
            dropped = chain["flops"].pop()
            chain["length"] -= 1
            print(f"{case}: {dropped} left off chain {chain['index']}")
        else:
            chain["clock"] = "ring_clk"
            print(f"{case}: chain {chain['index']} listed on ring_clk")
        folder = os.path.join(args.out, case)
        link(os.path.join(layout, "6_final.def"), os.path.join(folder, "oau", "layout", "6_final.def"))
        link(os.path.join(args.levels, "oau", "views"), os.path.join(folder, "oau", "views"))
        for part in ("oau_slice", "oau_intake"):
            link(os.path.join(args.levels, part), os.path.join(folder, part))
        with open(os.path.join(folder, "oau", "layout", "scan_chains.json"), "w") as handle:
            json.dump(listed, handle)


if __name__ == "__main__":
    main()
