#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import pending
import re
import sys

# TARGETS
# From the floorplan and test sections of the specification.
UTILIZATION = {"oau_slice": 0.62, "oau_intake": 0.57}
UTILIZATION_TOLERANCE = 0.01
MAX_LAYER = {"oau_slice": "M6", "oau_intake": "M6", "oau": "M7"}
KEEPOUT_SIZE = 30.0
KEEPOUT_CENTER = (0.40, 0.55)
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CHANNEL_MAX = 10.0
CHAIN_LIMIT = 1000
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_SIDES = {
    "oau_slice": [("wr_", "left"), ("rd_", "right"), ("rel_", "right")],
    "oau_intake": [("rsv_", "left"), ("rec_valid", "left"), ("rec_ready", "left"), ("rec_data", "left"),
                   ("rec_mask", "left"), ("rec_ticket", "left"), ("rec_parity", "left"), ("rec_wave", "left"), ("wr0_", "right bottom"), ("wr1_", "right"),
                   ("wr2_", "right"), ("wr3_", "right top")],
    "oau": [("rsv_", "left"), ("rec_", "left"), ("l2f_", "right"), ("l2w_", "right"),
            ("ring_", "bottom"), ("scan_", "bottom"), ("clk", "bottom"), ("ring_clk", "bottom"),
            ("rst_n", "bottom"), ("ring_rst_n", "bottom"), ("test_mode", "bottom")],
}
SCAN_ENABLE_SPREAD = 1                      # buffer levels between the nearest and farthest scan flop
SCAN_ENABLE_FANOUT = 32                     # loads on one net of the scan enable tree
MACRO_MASTER = "fakeregfile_128x64"
SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta(\[|\$|$)")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    units = 1.0
    current = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"size": None, "pins": {}, "class": ""}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]) * units, float(words[3]) * units)
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "x": []}
                current["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["x"].extend([float(words[1]), float(words[3])])
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in current["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                current = None
    return masters


# DEF
def read_def(path, need=("DIEAREA", "COMPONENTS", "PINS", "NETS")):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = {"path": path, "components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if "DIEAREA" in need and not die:
        raise CheckError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if name in need:
                raise CheckError(f"{path}: no {name} section")
            return []
        records = [record.strip() for record in match.group(2).split(";") if record.strip()]
        if len(records) != int(match.group(1)):
            raise CheckError(f"{path}: {name} declares {match.group(1)} items and holds {len(records)}")
        return records

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + 270 if False else y) / scale))
    for record in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", record, re.S)
        if not match:
            raise CheckError(f"{path}: unread component '{record[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    for record in section("PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", record, re.S)
        if not match:
            raise CheckError(f"{path}: unread pin '{record[:80]}'")
        name, net, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        special = "+ SPECIAL" in rest
        design["pins"][name] = {
            "net": net,
            "layers": [layer[0] for layer in layers],
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "special": special,
        }
    for record in section("BLOCKAGES"):
        match = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         record, re.S)
        if not match:
            raise CheckError(f"{path}: unread blockage '{record[:80]}'")
        kind = match.group(2) if match.group(2) else "PLACEMENT"
        soft = "+ SOFT" in match.group(3) or "+ PARTIAL" in match.group(3)
        box = tuple(int(value) / scale for value in match.groups()[3:7])
        design["blockages"].append({"kind": kind, "soft": soft, "box": box})
    for record in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", record, re.S)
        if not match:
            raise CheckError(f"{path}: unread net '{record[:80]}'")
        name, rest = match.groups()
        body = rest.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


# GEOMETRY
def placed_box(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_edge(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


# SETTINGS
def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"no settings file {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


class Report:
    def __init__(self, entries):
        self.entries = entries
        self.passed = 0
        self.failed = 0
        self.listed = 0

    # A miss listed under floorplan/LEVEL/NAME in the pending list is
    # printed with its entry and does not fail the check.
    def result(self, level, name, ok, detail):
        item = f"floorplan/{level}/{name.replace(' ', '_')}"
        entry = None if ok else pending.listed(self.entries, item)
        if entry:
            print(f"listed miss: {item}: {detail} (pending {entry[0]}: {entry[1]})")
            self.listed += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {level} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def utilization(design, masters):
    """Cells and macros over the rows' extent less the hard placement blockages; taps left out."""
    if not design["rows"]:
        raise CheckError(f"{design['path']}: no ROW")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    area = (core[2] - core[0]) * (core[3] - core[1])
    for blockage in design["blockages"]:
        if blockage["kind"] == "PLACEMENT" and not blockage["soft"]:
            area -= overlap(blockage["box"], core)
    used = 0.0
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL"):
            continue
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        used += master["size"][0] * master["size"][1]
    return used / area


def check_level(level, args, masters, report):
    layout = os.path.join(args.build, level, "layout")
    settings = read_settings(os.path.join(args.flow, f"{level}.cfg.tcl"))
    outline = read_settings(os.path.join(args.flow, "outline.tcl"))
    sections = ("DIEAREA", "COMPONENTS", "PINS", "NETS") + (("BLOCKAGES",) if level in ("oau_slice", "oau") else ())
    placed = read_def(os.path.join(layout, f"{args.stage}.def"), need=sections)
    die = placed["die"]

    # UTILIZATION
    if level in UTILIZATION:
        start = read_def(os.path.join(layout, "1_floorplan.def"), need=("DIEAREA", "COMPONENTS", "PINS"))
        value = utilization(start, masters)
        target = UTILIZATION[level]
        setting = outline.get({"oau_slice": "slice_utilization", "oau_intake": "intake_utilization"}[level])
        ok = abs(value - target) <= UTILIZATION_TOLERANCE and setting is not None and abs(float(setting) - target) < 1e-6
        report.result(level, "utilization", ok,
                      f"starting {100 * value:.1f}% against {100 * target:.0f}% (setting {setting}); "
                      f"placed {100 * utilization(placed, masters):.1f}%")

    # ROUTING LAYERS
    layer = settings.get("max_routing_layer")
    pin_layers = sorted({name for pin in placed["pins"].values() if not pin["special"] for name in pin["layers"]},
                        key=LAYER_ORDER.index)
    high = [name for name in pin_layers if LAYER_ORDER.index(name) > LAYER_ORDER.index(MAX_LAYER[level])]
    report.result(level, "routing layers", layer == MAX_LAYER[level] and not high,
                  f"setting {layer}, target {MAX_LAYER[level]}; signal pins on {', '.join(pin_layers) or 'no layer'}")

    # PIN SIDES
    wrong = []
    counted = 0
    for prefix, side in PIN_SIDES[level]:
        for name, pin in placed["pins"].items():
            plain = unescape(name)
            if not (plain.startswith(prefix) if prefix.endswith("_") else plain == prefix or plain.startswith(prefix + "[")):
                continue
            counted += 1
            if pin["location"] is None:
                wrong.append(f"{plain} unplaced")
            elif pin_edge(pin["location"], die) not in side.split():
                wrong.append(f"{plain} on the {pin_edge(pin['location'], die)} edge, not {' or '.join(side.split())}")
    report.result(level, "pin sides", counted > 0 and not wrong,
                  f"{counted} pins checked" + (f"; {len(wrong)} wrong: {'; '.join(wrong[:5])}" if wrong else ""))

    # MACROS
    macros = {name: component for name, component in placed["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    problems = []
    boxes = {}
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "PLACED") or component["origin"] is None:
            problems.append(f"{unescape(name)} not placed")
            continue
        boxes[name] = placed_box(component, masters)
        if not covers(die, boxes[name]):
            problems.append(f"{unescape(name)} outside the die")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]) > 1e-6:
                problems.append(f"{unescape(first)} overlaps {unescape(second)}")
    report.result(level, "macros legal", not problems,
                  f"{len(macros)} macros" + (f"; {'; '.join(problems[:5])}" if problems else ""))

    # MACRO ORIENTATION
    # A register file has its pins on its west edge (R0), so most of the cells
    # that drive its inputs must lie on that side of its centre.
    facing = []
    checked = 0
    lowest = 1.0
    nets_of = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            nets_of.setdefault(component, []).append((pin, net))
    for name, component in macros.items():
        if component["master"] != MACRO_MASTER or name not in boxes:
            continue
        master = masters[MACRO_MASTER]
        box = boxes[name]
        sides = {"N": "left", "FS": "left", "FN": "right", "S": "right"}
        pin_side = sides.get(component["orient"])
        if pin_side is None:
            facing.append(f"{unescape(name)} turned {component['orient']}")
            continue
        points = []
        for pin, net in nets_of.get(name, []):
            lef_pin = master["pins"].get(pin, {})
            if lef_pin.get("direction") != "INPUT" or lef_pin.get("use") == "CLOCK" or net not in placed["nets"]:
                continue
            for other, other_pin in placed["nets"][net]:
                if other in (name, "PIN") or other not in placed["components"]:
                    continue
                driver = masters.get(placed["components"][other]["master"], {}).get("pins", {}).get(other_pin, {})
                origin = placed["components"][other]["origin"]
                if driver.get("direction") == "OUTPUT" and origin is not None:
                    points.append(origin[0])
        if not points:
            facing.append(f"{unescape(name)} has no placed cell on its inputs")
            continue
        checked += 1
        middle = (box[0] + box[2]) / 2
        share = sum(1 for x in points if (x < middle) == (pin_side == "left")) / len(points)
        lowest = min(lowest, share)
        if share < 0.5:
            facing.append(f"{unescape(name)} ({component['orient']}) faces {pin_side}, "
                          f"{100 * share:.0f}% of the {len(points)} cells driving its inputs lie on that side")
    if any(component["master"] == MACRO_MASTER for component in macros.values()):
        report.result(level, "macro orientation", checked > 0 and not facing,
                      f"{checked} macros, at least {100 * lowest:.0f}% of each one's input drivers on its pin side"
                      + (f"; {'; '.join(facing[:5])}" if facing else ""))

    # KEEP-OUT AND NOTCH
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (KEEPOUT_CENTER[0] * width - KEEPOUT_SIZE / 2, KEEPOUT_CENTER[1] * height - KEEPOUT_SIZE / 2,
               KEEPOUT_CENTER[0] * width + KEEPOUT_SIZE / 2, KEEPOUT_CENTER[1] * height + KEEPOUT_SIZE / 2)
    if level == "oau_slice":
        check_notch(level, placed, masters, report)
    elif level == "oau":
        check_keepout(level, placed, masters, keepout, args, report)
        check_channels(level, placed, masters, report)

    # SCAN CHAINS
    check_chains(level, placed, masters, os.path.join(layout, "scan_chains.json"), report)
    check_scan_enable(level, placed, report)

    # ROUTED SCAN ENABLE TREE
    # The repairs on the routes and the ECO can still add repeaters to it.
    if args.stage != "6_final":
        routed = read_def(os.path.join(layout, "6_final.def"))
        check_scan_enable(level, routed, report, "routed scan enable tree")


def blocked(design, box, report, level, what):
    layers = {blockage["kind"] for blockage in design["blockages"]
              if blockage["kind"] != "PLACEMENT" and not blockage["soft"] and covers(blockage["box"], box)}
    placement = any(blockage["kind"] == "PLACEMENT" and not blockage["soft"] and covers(blockage["box"], box)
                    for blockage in design["blockages"])
    missing = [layer for layer in BLOCKED_LAYERS if layer not in layers]
    report.result(level, f"{what} blockages", placement and not missing,
                  f"placement {'present' if placement else 'missing'}, routing "
                  + (f"missing on {', '.join(missing)}" if missing else "on M1 to M6"))


def inside(design, masters, box):
    found = []
    for name, component in design["components"].items():
        if component["origin"] is None:
            continue
        if masters.get(component["master"], {}).get("class") == "BLOCK" and "notch" in component:
            continue
        if overlap(placed_box(component, masters), box) > 1e-6:
            found.append(unescape(name))
    return found


def check_notch(level, placed, masters, report):
    # The notch is the slice's hard placement blockage at its south edge.
    notches = [blockage["box"] for blockage in placed["blockages"]
               if blockage["kind"] == "PLACEMENT" and not blockage["soft"] and blockage["box"][1] <= placed["die"][1] + 1e-6]
    if len(notches) != 1:
        report.result(level, "notch", False, f"{len(notches)} hard placement blockages at the south edge, 1 expected")
        return
    notch = notches[0]
    size = (notch[2] - notch[0], notch[3] - notch[1])
    found = inside(placed, masters, notch)
    report.result(level, "notch", abs(size[0] - KEEPOUT_SIZE) < 0.01 and not found,
                  f"{size[0]:.2f} x {size[1]:.2f} um at x {notch[0]:.2f}" + (f"; cells inside: {', '.join(found[:5])}" if found else ", empty"))
    blocked(placed, notch, report, level, "notch")


def check_keepout(level, placed, masters, keepout, args, report):
    found = []
    for name, component in placed["components"].items():
        if component["origin"] is None:
            continue
        box = placed_box(component, masters)
        if overlap(box, keepout) <= 1e-6:
            continue
        if masters.get(component["master"], {}).get("class") == "BLOCK":
            # A partition may hold the keep-out only inside its own notch.
            notch = partition_notch(component, masters, args)
            if notch is not None and covers(notch, tuple(max(a, b) if i < 2 else min(a, b)
                                                          for i, (a, b) in enumerate(zip(box, keepout)))):
                continue
        found.append(unescape(name))
    report.result(level, "keep-out", not found,
                  f"({keepout[0]:.2f} {keepout[1]:.2f}) to ({keepout[2]:.2f} {keepout[3]:.2f}) um"
                  + (f"; inside: {', '.join(found[:5])}" if found else ", empty"))
    blocked(placed, keepout, report, level, "keep-out")


def partition_notch(component, masters, args):
    """The slice's notch, moved to the top's coordinates (R0 only)."""
    if component["master"] != "oau_slice" or component["orient"] != "N":
        return None
    slice_def = read_def(os.path.join(args.build, "oau_slice", "layout", "4_place.def"),
                         need=("DIEAREA", "COMPONENTS", "BLOCKAGES"))
    for blockage in slice_def["blockages"]:
        if blockage["kind"] == "PLACEMENT" and not blockage["soft"]:
            x, y = component["origin"]
            box = blockage["box"]
            return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
    return None


def check_channels(level, placed, masters, report):
    parts = {name: placed_box(component, masters) for name, component in placed["components"].items()
             if masters.get(component["master"], {}).get("class") == "BLOCK" and component["origin"] is not None}
    gaps = []
    for first in parts:
        for second in parts:
            if first >= second:
                continue
            a, b = parts[first], parts[second]
            if min(a[3], b[3]) - max(a[1], b[1]) > 0:
                gap, low, high = max(a[0], b[0]) - min(a[2], b[2]), min(a[2], b[2]), max(a[0], b[0])
                between = [p for p in parts.values() if p[0] >= low - 1e-6 and p[2] <= high + 1e-6
                           and min(p[3], a[3], b[3]) - max(p[1], a[1], b[1]) > 0]
            elif min(a[2], b[2]) - max(a[0], b[0]) > 0:
                gap, low, high = max(a[1], b[1]) - min(a[3], b[3]), min(a[3], b[3]), max(a[1], b[1])
                between = [p for p in parts.values() if p[1] >= low - 1e-6 and p[3] <= high + 1e-6
                           and min(p[2], a[2], b[2]) - max(p[0], a[0], b[0]) > 0]
            else:
                continue
            if not between:
                gaps.append((unescape(first), unescape(second), gap))
    wide = [g for g in gaps if g[2] > CHANNEL_MAX + 1e-6 or g[2] <= 0]
    report.result(level, "channels", bool(gaps) and not wide,
                  f"{len(gaps)} channels from {min(g[2] for g in gaps):.2f} to {max(g[2] for g in gaps):.2f} um" if gaps else "no channel found"
                  + (f"; out of 0 to {CHANNEL_MAX} um: {wide[:3]}" if wide else ""))


def source_net(net, placed, components, net_of):
    """The net behind the buffers, hold buffers and inverter pairs that repair puts into a chain link or that
    the clock tree puts before a flop, and its inversions."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        drivers = [(unescape(c), components.get(unescape(c), {}).get("master", ""))
                   for c, pin in placed["nets"].get(net, []) if pin == "Y" and c != "PIN"]
        if not drivers or not drivers[0][1].startswith(("BUF", "HB", "INV")):
            return net, inversions
        inversions += drivers[0][1].startswith("INV")
        net = net_of.get((drivers[0][0], "A"))
    return None, inversions


def check_chains(level, placed, masters, path, report):
    if not os.path.isfile(path):
        raise CheckError(f"no chain list {path}")
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    components = {unescape(name): component for name, component in placed["components"].items()}
    net_of = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            net_of[(unescape(component), pin)] = net
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in components.items()
                   if re.match(r"DFF(HQN|HQ|LQN|LQ)x", component["master"])]
    problems = []
    seen = set()
    for chain in chains:
        flops = chain["flops"]
        label = f"chain {chain['index']}"
        if len(flops) > CHAIN_LIMIT or len(flops) != chain["length"]:
            problems.append(f"{label} holds {len(flops)} flops")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            problems.append(f"{label} ends on the synchronizer stage {flops[-1]}")
        previous = net_of.get(("PIN", chain["scan_in"]))
        for flop in flops:
            if flop in seen:
                problems.append(f"{flop} is on two chains")
            seen.add(flop)
            if flop not in scan_flops:
                problems.append(f"{label}: {flop} is no scan flop")
                break
            source, inversions = source_net(net_of.get((flop, "SI")), placed, components, net_of)
            if previous is None or source != previous or inversions % 2:
                problems.append(f"{label}: {flop}/SI is not joined to the stage before it"
                                + (" (odd number of inverters)" if source == previous and previous else ""))
                break
            previous = net_of.get((flop, "QN"))
        source, inversions = source_net(net_of.get(("PIN", chain["scan_out"])), placed, components, net_of)
        if previous is not None and (source != previous or inversions % 2):
            problems.append(f"{label}: {chain['scan_out']} is not driven by the chain's last flop")
        clock_nets = {source_net(net_of.get((flop, "CLK")), placed, components, net_of)[0] for flop in flops}
        if chain["clock"] == "ring_clk" and any(net and not net.startswith("ring_clk") for net in clock_nets):
            problems.append(f"{label}: ring chain holds flops on {sorted(n for n in clock_nets if n)}")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    lengths = [len(chain["flops"]) for chain in chains]
    report.result(level, "scan chains", bool(chains) and not problems,
                  f"{len(chains)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops"
                  + (f"; {'; '.join(problems[:5])}" if problems else ""))


def check_scan_enable(level, placed, report, title="scan enable tree"):
    """scan_en reaches every scan flop of the level through the same number of buffers: a tree, not a chain."""
    components = {unescape(name): component for name, component in placed["components"].items()}
    loads_of = {}
    driven_by = {}
    root = None
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if pin == "scan_en":
                    root = net
                continue
            name = unescape(component)
            if pin == "Y":
                if components.get(name, {}).get("master", "").startswith("BUF"):
                    driven_by[name] = net
                continue
            loads_of.setdefault(net, []).append((name, pin))
    if root is None:
        report.result(level, title, False, "no net on the scan_en port")
        return
    depths = {}
    widest = 0
    frontier = [(root, 0)]
    seen = {root}
    while frontier:
        net, depth = frontier.pop()
        loads = loads_of.get(net, [])
        widest = max(widest, len(loads))
        for name, pin in loads:
            master = components.get(name, {}).get("master", "")
            if master.startswith("SDFH") and pin == "SE":
                depths[name] = depth
            elif master.startswith("BUF") and pin == "A" and name in driven_by and driven_by[name] not in seen:
                seen.add(driven_by[name])
                frontier.append((driven_by[name], depth + 1))
    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    missing = [name for name in scan_flops if name not in depths]
    spread = (max(depths.values()) - min(depths.values())) if depths else 0
    problems = []
    if missing:
        problems.append(f"{len(missing)} scan flops not reached through buffers, such as {missing[0]}")
    if spread > SCAN_ENABLE_SPREAD:
        problems.append(f"buffer levels differ by {spread} between scan flops")
    if widest > SCAN_ENABLE_FANOUT:
        problems.append(f"a net of the tree has {widest} loads")
    levels = sorted(set(depths.values()))
    report.result(level, title, bool(depths) and not problems,
                  f"{len(depths)} scan flops at {levels[0] if levels else 0} to {levels[-1] if levels else 0} buffer levels, "
                  f"at most {widest} loads on a net" + (f"; {'; '.join(problems)}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="4_place", help="the layout held to the targets; a level made by an ECO "
                        "on its routed database has only 6_final")
    parser.add_argument("levels", nargs="+", choices=sorted(MAX_LAYER))
    args = parser.parse_args()

    try:
        entries = pending.read(args.pending)
    except pending.PendingError as error:
        print(f"FAIL all inputs: {error}")
        return 1
    report = Report(entries)
    masters = {}
    try:
        lefs = list(args.lef)
        if not lefs:
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs.append(os.path.join(platform, f"{MACRO_MASTER}.lef"))
            if "oau" in args.levels:
                lefs += [os.path.join(args.build, part, "views", f"{part}.lef") for part in ("oau_slice", "oau_intake")]
        for lef in lefs:
            read_lef(lef, masters)
    except (CheckError, KeyError) as error:
        report.result("all", "inputs", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    for level in args.levels:
        try:
            check_level(level, args, masters, report)
        except CheckError as error:
            report.result(level, "inputs", False, str(error))
    print(f"{report.passed} passed, {report.failed} failed, {report.listed} listed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
