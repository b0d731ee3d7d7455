#!/usr/bin/env python3
"""Write the bad inputs on which scripts/check_floorplan.py must fail.

Each case is a build folder of its own under tests/cases/floorplan/CASE, with
a copy of the flow's settings where the case changes them, and a file
expected.txt listing the failures that the check must report.
"""

import json
import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "floorplan")
FLOW = os.path.join(HERE, "..", "..", "flow")
DBU = 1000


def um(value):
    return int(round(value * DBU))


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# scan_en to the two scan flops: straight to one and through a chain of three
# buffers to the other; through one buffer to both; or, as repeaters on one
# branch of that buffer would leave it, through one and three.
ENABLE_NETS = {
    "chain": [("scan_en", "( PIN scan_en ) ( enable_0 A ) ( chain_1 SE )"),
              ("enable_a", "( enable_0 Y ) ( enable_1 A )"),
              ("enable_b", "( enable_1 Y ) ( enable_2 A )"),
              ("enable_c", "( enable_2 Y ) ( chain_0 SE )")],
    "tree": [("scan_en", "( PIN scan_en ) ( enable_0 A )"),
             ("enable_a", "( enable_0 Y ) ( chain_0 SE ) ( chain_1 SE )")],
    "repeated": [("scan_en", "( PIN scan_en ) ( enable_0 A )"),
                 ("enable_a", "( enable_0 Y ) ( enable_1 A ) ( chain_1 SE )"),
                 ("enable_b", "( enable_1 Y ) ( enable_2 A )"),
                 ("enable_c", "( enable_2 Y ) ( chain_0 SE )")],
}


def slice_def(blockage_layers, with_blockages=True, enable="chain"):
    """A 100 x 40 um slice: two register files, a notch, a few cells and pins, one chain."""
    width, height = 100.0, 40.0
    rows = [f"ROW ROW_{k} asap7sc7p5t {um(1.08)} {um(1.08 + 0.27 * k)} {'N' if k % 2 == 0 else 'FS'} "
            f"DO {int((width - 2.16) / 0.054)} BY 1 STEP 54 0 ;" for k in range(int((height - 2.16) / 0.27))]
    components = [
        # Turned R0, pins west, but every driver stands east of it.
        ("u_macro_0", "fakeregfile_128x64", 40.0, 1.08, "N"),
        ("u_macro_1", "fakeregfile_128x64", 60.0, 1.08, "FN"),
        ("drive_0", "BUFx2_ASAP7_75t_R", 52.0, 10.26, "N"),
        ("drive_1", "BUFx2_ASAP7_75t_R", 70.0, 10.26, "N"),
        # A cell inside the notch.
        ("stray", "BUFx2_ASAP7_75t_R", 12.0, 5.4, "N"),
        ("chain_0", "SDFHx1_ASAP7_75t_R", 80.0, 20.25, "N"),
        ("chain_1", "SDFHx1_ASAP7_75t_R", 85.0, 20.25, "N"),
        # A flop left without its scan twin.
        ("plain", "DFFHQNx1_ASAP7_75t_R", 90.0, 20.25, "N"),
        # The scan enable buffers, joined as ENABLE_NETS gives.
        ("enable_0", "BUFx2_ASAP7_75t_R", 70.0, 30.24, "N"),
        ("enable_1", "BUFx2_ASAP7_75t_R", 75.0, 30.24, "N"),
        ("enable_2", "BUFx2_ASAP7_75t_R", 80.0, 30.24, "N"),
    ]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN oau_slice ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;"]
    lines += rows
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    pins = [
        ("wr_data[0]", "wr_data[0]", "INPUT", "M4", width, 20.0),   # record pin on the east edge
        ("rel_data[0]", "rel_data[0]", "OUTPUT", "M4", width, 22.0),
        ("scan_in[0]", "scan_in[0]", "INPUT", "M4", 0.0, 30.0),
        ("scan_out[0]", "scan_out[0]", "OUTPUT", "M4", 0.0, 32.0),
        ("scan_en", "scan_en", "INPUT", "M4", 0.0, 34.0),
    ]
    lines.append(f"PINS {len(pins)} ;")
    for name, net, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n"
                     f"        + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    if with_blockages:
        notch = f"RECT ( {um(10.0)} 0 ) ( {um(40.0 - 0.0)} {um(25.0)} )"
        blockages = [f"    - LAYER {layer} {notch} ;" for layer in blockage_layers]
        blockages.append(f"    - PLACEMENT {notch} ;")
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        lines += blockages
        lines.append("END BLOCKAGES")
    nets = [
        ("d0", "( drive_0 Y ) ( u_macro_0 wdata_in[0] )"),
        ("d1", "( drive_1 Y ) ( u_macro_1 wdata_in[0] )"),
        ("scan_in[0]", "( PIN scan_in[0] ) ( chain_0 SI )"),
        ("q0", "( chain_0 QN )"),                     # chain_1/SI is left open
        ("q1", "( chain_1 QN ) ( PIN scan_out[0] )"),
        ("clk", "( chain_0 CLK ) ( chain_1 CLK ) ( plain CLK )"),
    ] + ENABLE_NETS[enable]
    lines.append(f"NETS {len(nets)} ;")
    for name, body in nets:
        lines.append(f"    - {name} {body} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def chains(length):
    return json.dumps({"design": "oau_slice", "cell": "SDFH", "inverting_stages": True, "chains": [
        {"index": 0, "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "clock": "clk",
         "length": length, "flops": ["chain_0", "chain_1"] + [f"ghost_{k}" for k in range(length - 2)]}]}, indent=1)


def flow_copy(case, changes):
    for name in ("outline.tcl", "oau_slice.cfg.tcl"):
        with open(os.path.join(FLOW, name)) as handle:
            text = handle.read()
        for old, new in changes.get(name, []):
            if old not in text:
                raise SystemExit(f"{name} has no line '{old}' to change")
            text = text.replace(old, new)
        write(os.path.join(ROOT, case, "flow", name), text)


def main():
    shutil.rmtree(ROOT, ignore_errors=True)

    # Every rule broken once.
    layout = os.path.join(ROOT, "faults", "oau_slice", "layout")
    write(os.path.join(layout, "1_floorplan.def"), slice_def(["M1", "M2", "M3", "M4", "M6"]))
    write(os.path.join(layout, "4_place.def"), slice_def(["M1", "M2", "M3", "M4", "M6"]))
    write(os.path.join(layout, "6_final.def"), slice_def(["M1", "M2", "M3", "M4", "M6"]))
    write(os.path.join(layout, "scan_chains.json"), chains(1001))
    flow_copy("faults", {"oau_slice.cfg.tcl": [("set max_routing_layer M6", "set max_routing_layer M7")]})
    write(os.path.join(ROOT, "faults", "expected.txt"), "\n".join([
        "FAIL oau_slice utilization",
        "FAIL oau_slice routing layers",
        "FAIL oau_slice pin sides",
        "FAIL oau_slice macro orientation",
        "FAIL oau_slice notch:",
        "FAIL oau_slice notch blockages",
        "FAIL oau_slice scan chains",
        "FAIL oau_slice scan enable tree",
        "FAIL oau_slice routed scan enable tree",
    ]) + "\n")

    # A placed DEF without its BLOCKAGES section.
    layout = os.path.join(ROOT, "missing_section", "oau_slice", "layout")
    write(os.path.join(layout, "1_floorplan.def"), slice_def(["M1", "M2", "M3", "M4", "M5", "M6"]))
    write(os.path.join(layout, "4_place.def"), slice_def([], with_blockages=False))
    write(os.path.join(layout, "6_final.def"), slice_def([], with_blockages=False))
    write(os.path.join(layout, "scan_chains.json"), chains(2))
    flow_copy("missing_section", {})
    write(os.path.join(ROOT, "missing_section", "expected.txt"), "FAIL oau_slice inputs: \n")

    # No chain list.
    layout = os.path.join(ROOT, "missing_file", "oau_slice", "layout")
    write(os.path.join(layout, "1_floorplan.def"), slice_def(["M1", "M2", "M3", "M4", "M5", "M6"]))
    write(os.path.join(layout, "4_place.def"), slice_def(["M1", "M2", "M3", "M4", "M5", "M6"]))
    write(os.path.join(layout, "6_final.def"), slice_def(["M1", "M2", "M3", "M4", "M5", "M6"]))
    flow_copy("missing_file", {})
    write(os.path.join(ROOT, "missing_file", "expected.txt"), "FAIL oau_slice inputs: no chain list\n")

    # A balanced tree when placed, repeaters on one of its branches when routed.
    layout = os.path.join(ROOT, "routed_tree", "oau_slice", "layout")
    full = ["M1", "M2", "M3", "M4", "M5", "M6"]
    write(os.path.join(layout, "1_floorplan.def"), slice_def(full, enable="tree"))
    write(os.path.join(layout, "4_place.def"), slice_def(full, enable="tree"))
    write(os.path.join(layout, "6_final.def"), slice_def(full, enable="repeated"))
    write(os.path.join(layout, "scan_chains.json"), chains(2))
    flow_copy("routed_tree", {})
    write(os.path.join(ROOT, "routed_tree", "expected.txt"), "\n".join([
        "PASS oau_slice scan enable tree: 2 scan flops at 1 to 1 buffer levels",
        "FAIL oau_slice routed scan enable tree: 2 scan flops at 1 to 3 buffer levels",
        "buffer levels differ by 2 between scan flops",
    ]) + "\n")

    # An empty pending list for every case, so that no miss that the design
    # lists can pass a bad case.
    for case in os.listdir(ROOT):
        write(os.path.join(ROOT, case, "pending"), "")


if __name__ == "__main__":
    main()
