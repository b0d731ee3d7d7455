#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
MACRO = "fakeregfile_128x64"

BENCH_FILES = ["tb/oau_tb_pkg.sv", "tb/oau_tb.sv"]
BENCH_DATA = ["tests/cases"]
BENCH_RUNS = [
    "+test=workload",
    "+test=reservations",
    "+test=records",
    "+test=bad_records",
    "+test=core_reset",
    "+test=ring_reset",
    "+test=bist",
    # Stuck bits in slice 0 (bank 2, column 1) and in the intake's ticket queue macro 0. The stars
    # let the paths name the same macros in sign-off's flattened netlists, where u_bank2_col1.u_macro
    # becomes u_u_bank2_col1.u_macro.
    "+test=bist_fault +rf_fault0=*u_slice0.*u_bank2_col1.u_macro:77:12:write:0"
    " +rf_fault1=*u_intake.*u_ticket_queue.u_macro_0.u_macro:3:62:read:1 +expect_fail_slice0=0200 +expect_fail_intake=1",
    "+test=directed",
    "+test=registers",
    "+test=flush",
]

SLICE_BENCH_RUNS = [
    "+seed=1",
    "+seed=2 +stop=2",
    "+seed=3 +stop=3",
    "+seed=4 +stop=5",
    # One stuck bit on each port and value, in four macros (bit 4b+c of the mask for bank b, column c).
    # The leading star also matches the flattened netlists' u_u_bank<b>_col<c>.u_macro.
    "+seed=5 +rf_fault0=*u_bank2_col1.u_macro:77:12:write:0 +rf_fault1=*u_bank0_col3.u_macro:5:63:write:1"
    " +rf_fault2=*u_bank3_col0.u_macro:126:0:read:0 +rf_fault3=*u_bank1_col2.u_macro:64:33:read:1 +expect_fail=1248",
    "+seed=6 +stop=2 +rf_fault0=*u_bank3_col3.u_macro:127:63:write:1 +expect_fail=8000",
]

CLOCKS = [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
]

LEVELS = {
    "oau": {
        "path": "design.json",
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
        "instance": None,
        "more_runs": ["+test=l2w_stall"],
    },
    "oau_intake": {
        "path": "designs/oau_intake.json",
        "reset": {"port": "core_reset_n", "active": "low", "sync": True},
        "more_resets": [
            {"port": "ring_reset_n", "active": "low", "sync": True},
            {"port": "core_reset_ring_n", "active": "low", "sync": True},
            {"port": "ring_reset_core_n", "active": "low", "sync": True},
        ],
        "instance": "dut.u_intake",
    },
    "oau_slice": {
        "path": "designs/oau_slice.json",
        "reset": {"port": "core_reset_n", "active": "low", "sync": True},
        "more_resets": [
            {"port": "ring_reset_n", "active": "low", "sync": True},
            {"port": "core_reset_ring_n", "active": "low", "sync": True},
            {"port": "ring_reset_core_n", "active": "low", "sync": True},
        ],
        "instance": None,
        "bench": {
            "top": "tb_oau_slice",
            "files": ["tests/unit/slice/tb_oau_slice.sv"],
            "data": [],
            "plusargs": SLICE_BENCH_RUNS,
            "instance": None,
        },
    },
}


def modules():
    found = {}
    for path in sorted(RTL.glob("*.sv")):
        text = path.read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            found[name] = path
    return found


def children(path, names):
    text = re.sub(r"//.*", "", path.read_text())
    used = set()
    for name in names:
        if re.search(r"^\s*" + name + r"\s*(#\s*\(|\w+\s*\()", text, re.M):
            used.add(name)
    return used


def hierarchy(top, found):
    seen = []
    todo = [top]
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.append(name)
        todo.extend(sorted(children(found[name], found) - {name}))
    return seen


def rel(path):
    return str(path.relative_to(ROOT))


def main():
    found = modules()
    package = "rtl/oau_pkg.sv"
    everything = [package] + sorted(rel(p) for p in set(found.values()) if rel(p) != package)
    for level, setting in LEVELS.items():
        own = hierarchy(level, found)
        files = [package] + sorted({rel(found[m]) for m in own} - {package})
        rest = [f for f in everything if f not in files or f == package]
        bench_files = BENCH_FILES if setting["instance"] is None else rest + BENCH_FILES
        if setting["instance"] is not None:
            bench_files = [package] + [f for f in bench_files if f != package]
        bench = {
            "top": "oau_tb",
            "files": bench_files,
            "inc": [],
            "data": BENCH_DATA,
            "seconds": 40,
            "plusargs": BENCH_RUNS + setting.get("more_runs", []),
        }
        if "bench" in setting:
            own_bench = setting["bench"]
            bench.update(own_bench)
        if setting["instance"] is not None:
            bench["instance"] = setting["instance"]
        design = {
            "top": level,
            "files": files,
            "inc": [],
            "clocks": CLOCKS,
            "reset": setting["reset"],
            "more_resets": setting["more_resets"],
            "bench": bench,
            "spec": "doc/interface.rst",
            "model": "model/oau_model.py",
            "macros": [MACRO] + (["oau_intake", "oau_slice"] if level == "oau" else []),
            "platform": "asap7",
            "flow": {"config": f"flow/{level}.cfg.tcl", "sdc": [f"constraints/{level}_func.sdc"]},
            "goal": {"figure": None, "claimed": None},
            "lineage": {"kind": "own", "documents": []},
        }
        out = ROOT / setting["path"]
        text = json.dumps(design, indent=2) + "\n"
        if "--check" in sys.argv:
            if not out.exists() or out.read_text() != text:
                print(f"{out.relative_to(ROOT)} is out of date; run scripts/gen_designs.py")
                sys.exit(1)
        else:
            out.write_text(text)
            print(f"wrote {out.relative_to(ROOT)}: {len(files)} files")


main()
