#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"eco_report: {message}")


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, title, path):
    match = re.search(rf"^== {re.escape(title)}\n(.*?)(?=^== |\Z)", text, re.M | re.S)
    if not match:
        fail(f"no section '{title}' in {path}")
    return match.group(1)


def worst_of_groups(text, title, path):
    body = section(text, title, path)
    values = [float(value) for value in re.findall(r"^\S+(?: \S+)*\s+(-?\d+\.\d+)\s*$", body, re.M)]
    if not values:
        fail(f"no slack in section '{title}' of {path}")
    return min(values)


def mode_figures(path):
    text = read(path)
    figures = {}
    for corner in ("slow", "fast"):
        figures[f"setup {corner}"] = worst_of_groups(text, f"setup slack {corner}", path)
        figures[f"hold {corner}"] = worst_of_groups(text, f"hold slack {corner}", path)
    match = re.search(r"clock slew: worst (\d+\.\d+) ps at (\S+), (\d+) clock pins over", section(text, "clock pin slew", path))
    if not match:
        fail(f"no clock slew figure in {path}")
    figures["clock slew"] = float(match.group(1))
    figures["clock slew pins over"] = int(match.group(3))
    limits = section(text, "limits", path)
    figures["limit violations"] = len(re.findall(r"VIOLATED", limits))
    return figures


def chains(path):
    data = json.loads(read(path))
    return {chain["index"]: chain for chain in data["chains"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the ECO's layout folder")
    parser.add_argument("--start-chains", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {}
    for line in read(f"{args.layout}/eco1_1_patch.figures").splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted", "chains", "leaves_CLK", "leaves_SE"):
        if key not in figures:
            fail(f"no {key} in the patch stage's figures")
    cones = read(f"{args.layout}/eco1_1_patch.cones.rpt")
    for pattern in (r"new registers (\d+)", r"changed register inputs (\d+)", r"gates of the new cones (\d+)"):
        if not re.search(pattern, cones):
            fail(f"no '{pattern}' in the cone report")

    before = chains(args.start_chains)
    after = chains(f"{args.layout}/scan_chains.json")
    changed_chains = sorted({int(index) for index in figures["chains"].split()})

    route_log = read(f"{args.layout}/6_3_eco.log")
    drc = re.findall(r"Number of violations = (\d+)", route_log)
    if not drc:
        fail("no violation count in the route stage's log")

    lines = ["ECO 1 layout figures", ""]
    lines.append("Cells and nets")
    counts = [re.search(pattern, cones).group(1) for pattern in
              (r"new registers (\d+)", r"changed register inputs (\d+)", r"gates of the new cones (\d+)")]
    lines.append(f"  registers new:            {counts[0]}")
    lines.append(f"  register inputs changed:  {counts[1]}")
    lines.append(f"  gates of the new cones:   {counts[2]}")
    for key in ("cells_added", "added_flops", "added_cone_gates", "added_taps", "added_repair_cells",
                "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        if key not in figures:
            fail(f"no {key} in the patch stage's figures")
        label = key.replace("added_", "  of which ").replace("_", " ") + ":"
        lines.append(f"  {label:26}{figures[key]}")
    lines.append(f"  router violations at the end of routing: {drc[-1]}")
    lines.append("")
    lines.append("Scan chains")
    for index in changed_chains:
        old, new = before[index], after[index]
        added = [name for name in new["flops"] if name not in set(old["flops"])]
        lines.append(f"  chain {index} ({new['clock']}): {old['length']} -> {new['length']} flops, {len(added)} new: {', '.join(added)}")
    lines.append("")
    lines.append("Clock leaves used")
    for net in figures["leaves_CLK"].split():
        lines.append(f"  {net}")
    lines.append("Scan enable leaves used")
    for net in figures["leaves_SE"].split():
        lines.append(f"  {net}")
    lines.append("")
    lines.append("Timing (ps, worst over path groups; start = top of record, eco = this layout)")
    lines.append(f"  {'mode':6} {'corner':6} {'setup start':>12} {'setup eco':>10} {'hold start':>11} {'hold eco':>9}")
    worst = {"setup": float("inf"), "hold": float("inf")}
    slews = []
    for mode in args.modes:
        start = mode_figures(f"{args.layout}/start_{mode}.rpt")
        eco = mode_figures(f"{args.layout}/eco_{mode}.rpt")
        for corner in ("slow", "fast"):
            lines.append(f"  {mode:6} {corner:6} {start[f'setup {corner}']:12.1f} {eco[f'setup {corner}']:10.1f}"
                         f" {start[f'hold {corner}']:11.1f} {eco[f'hold {corner}']:9.1f}")
            worst["setup"] = min(worst["setup"], eco[f"setup {corner}"])
            worst["hold"] = min(worst["hold"], eco[f"hold {corner}"])
        slews.append((mode, start["clock slew"], eco["clock slew"], eco["clock slew pins over"], eco["limit violations"]))
    lines.append("")
    lines.append("Clock pin slew at the slow corner (ps) and limit violations")
    for mode, start_slew, eco_slew, over, limits in slews:
        lines.append(f"  {mode:6} start {start_slew:.1f}, eco {eco_slew:.1f}, {over} pins over the target, {limits} limit violations")
    lines.append("")
    verdict = "met" if worst["setup"] >= 0 and worst["hold"] >= 0 else "MISSED"
    lines.append(f"Setup and hold in every mode at both corners: {verdict} (worst setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
