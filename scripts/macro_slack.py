#!/usr/bin/env python3
import argparse
import os
import re
import sys

import pending
from timing_session import CheckError, Lock, finish, flow_libraries, input_key, require, start, tcl_list

HERE = os.path.dirname(os.path.abspath(__file__))
COMMON_SCRIPT = os.path.join(HERE, "timing_common.tcl")
SESSION_SCRIPT = os.path.join(HERE, "macro_slack.tcl")
LEVELS = ["oau_slice", "oau_intake"]
MACRO = "fakeregfile_128x64"
MARGIN = 30.0                               # ps, the specification's setup slack on functional macro paths
CHECK_DERATE = 1.10                         # the register file's setup and hold, each lengthened by 10%
CHECK_TOLERANCE = 0.01                      # ps
TIMEOUT = 1800


def session(args, level):
    base = os.path.join(args.build, level, "layout", "6_final")
    netlist = require(base + ".v", f"routed netlist of {level}")
    spef = require(base + ".spef", f"SPEF of {level}")
    sdc = require(os.path.join(args.constraints, f"{level}_func.sdc"), "functional SDC")
    libraries = flow_libraries(args.flow, "slow")
    macro_libraries = [path for path in libraries if os.path.basename(path) == f"{MACRO}.lib"]
    if len(macro_libraries) != 1:
        raise CheckError(f"the flow reads {len(macro_libraries)} Liberty views of {MACRO}, not one")
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    settings = {
        "design": level, "macro": MACRO, "libs": tcl_list(libraries),
        "netlist": "{" + netlist + "}", "spef": "{" + spef + "}", "sdc": "{" + sdc + "}",
        "report_file": "{" + os.path.join(folder, "report.txt") + "}",
        "paths_file": "{" + os.path.join(folder, "paths") + "}",
    }
    text = "".join(f"set {name} {value}\n" for name, value in settings.items())
    constraint_files = sorted(os.path.join(args.constraints, name) for name in os.listdir(args.constraints))
    key = input_key(libraries + [netlist, spef] + constraint_files + [SESSION_SCRIPT, COMMON_SCRIPT], text)
    key_path = os.path.join(folder, "key")
    report_path = os.path.join(folder, "report.txt")
    if os.path.isfile(key_path) and open(key_path).read() == key and complete(report_path):
        print(f"{level}: inputs unchanged, report kept")
        return report_path, macro_libraries[0]
    if os.path.exists(key_path):
        os.remove(key_path)
    settings_path = os.path.join(folder, "settings.tcl")
    with open(settings_path, "w") as handle:
        handle.write(text)
    log_path = os.path.join(folder, "sta.log")
    print(f"{level}: session started, log {log_path}", flush=True)
    process, log = start(SESSION_SCRIPT, settings_path, log_path, args.threads)
    finish(process, log, log_path, TIMEOUT)
    if not complete(report_path):
        raise CheckError(f"incomplete report {report_path}")
    with open(key_path, "w") as handle:
        handle.write(key)
    return report_path, macro_libraries[0]


# LIBRARY CHECKS
# Setup and hold of each input pin or bus of the register file, rising and
# falling, from its Liberty view. Each table must hold one value, since the
# check compares the timer's margin with it whatever the slews.
def library_checks(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not unit:
        raise CheckError(f"{path}: no time unit of 1ns or 1ps")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    checks = {}
    depth = 0
    pin = pin_depth = None
    role = timing_depth = None
    edge = edge_depth = None
    for line in text.splitlines():
        words = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if words and words.group(1) in ("pin", "bus") and pin is None:
            pin, pin_depth = words.group(2).strip(), depth
        elif words and words.group(1) == "timing" and pin:
            role, timing_depth = None, depth
        elif words and words.group(1) in ("rise_constraint", "fall_constraint") and timing_depth is not None:
            edge, edge_depth = words.group(1).split("_")[0], depth
        elif timing_depth is not None and re.match(r"\s*timing_type\s*:", line):
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line).group(1)
            role = {"setup_rising": "setup", "hold_rising": "hold"}.get(found)
        elif edge and role and not re.match(r"\s*index_", line):
            for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", line):
                checks.setdefault((pin, role, edge), set()).add(float(value) * scale)
        depth += line.count("{") - line.count("}")
        if edge and depth <= edge_depth:
            edge = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = role = None
        if pin and depth <= pin_depth:
            pin = None
    if not checks:
        raise CheckError(f"{path}: no setup or hold table")
    for (pin, role, edge), values in checks.items():
        if len(values) != 1:
            raise CheckError(f"{path}: the {edge} {role} table of {pin} holds {len(values)} values, not one")
    return {key: values.pop() for key, values in checks.items()}


def judge_checks(level, pins, checks, library):
    """Each timed input's setup and hold margin against the library's times the derate."""
    timed = {pin for pin, direction, slack in pins if direction == "input" and slack == slack and abs(slack) != float("inf")}
    found = {}
    for pin, role, edge, margin in checks:
        found.setdefault(pin, {})[role] = (edge, margin)
    wrong = []
    for pin in sorted(timed):
        for role in ("setup", "hold"):
            if role not in found.get(pin, {}):
                raise CheckError(f"{level}: no {role} check reported at the timed input {pin}")
    values = {"setup": set(), "hold": set()}
    for pin in sorted(found):
        base = pin.rsplit("/", 1)[-1].split("[")[0]
        for role, (edge, margin) in found[pin].items():
            key = (base, role, "rise" if edge == "^" else "fall")
            if key not in library:
                raise CheckError(f"{level}: the library gives no {key[2]} {role} time for {base}")
            expected = library[key] * CHECK_DERATE
            values[role].add((library[key], margin))
            if abs(margin - expected) > CHECK_TOLERANCE:
                wrong.append(f"{pin} {role} {margin:.3f} ps, library {library[key]:.3f} ps x {CHECK_DERATE:.2f} = {expected:.3f} ps")
    return sum(len(roles) for roles in found.values()), values, wrong


def complete(path):
    if not os.path.isfile(path):
        return False
    lines = open(path).read().splitlines()
    return bool(lines) and lines[-1] == "END"


def read_report(path, level):
    lines = open(path).read().splitlines()
    if lines[0] != f"SESSION {level}":
        raise CheckError(f"{path}: report of another session ({lines[0]})")
    pins = []
    checks = []
    macros = None
    annotation = None
    unclocked = None
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "ANNOTATION" and len(words) == 3:
            annotation = (int(words[1]), int(words[2]))
        elif words[0] == "UNCLOCKED" and len(words) == 3:
            unclocked = (int(words[1]), words[2])
        elif words[0] == "MACROS" and len(words) == 2:
            macros = int(words[1])
        elif words[0] == "PIN" and len(words) == 4 and words[2] in ("input", "output"):
            try:
                slack = float(words[3])
            except ValueError:
                raise CheckError(f"{path}: unread slack in: {line}")
            pins.append((words[1], words[2], slack))
        elif words[0] == "CHECK" and len(words) == 5 and words[2] in ("setup", "hold") and words[3] in ("^", "v"):
            try:
                margin = float(words[4])
            except ValueError:
                raise CheckError(f"{path}: unread margin in: {line}")
            checks.append((words[1], words[2], words[3], margin))
        else:
            raise CheckError(f"{path}: unparsed line: {line[:120]}")
    if not macros:
        raise CheckError(f"{path}: no {MACRO} in {level}")
    if annotation is None:
        raise CheckError(f"{path}: no parasitic annotation count")
    if unclocked is None:
        raise CheckError(f"{path}: no count of registers without a clock")
    if unclocked[0]:
        raise CheckError(f"{level}: no rising clock edge reaches {unclocked[0]} registers, such as {unclocked[1]}")
    if annotation != (0, 0):
        raise CheckError(f"{level}: {annotation[0]} drivers without parasitics and {annotation[1]} partly without")
    return macros, pins, checks


def main():
    parser = argparse.ArgumentParser(description="Setup slack of the functional paths into and out of every register file.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("levels", nargs="*", default=LEVELS)
    args = parser.parse_args()
    if args.out is None:
        args.out = os.path.join(args.build, "timing", "macro")

    misses = []
    try:
        entries = pending.read(args.pending)
        results = []
        with Lock(args.out):
            for level in args.levels:
                report_path, macro_library = session(args, level)
                macros, pins, checks = read_report(report_path, level)
                library = library_checks(macro_library)
                results.append((level, macros, pins, judge_checks(level, pins, checks, library)))
        print(f"\nFunctional mode, slow corner, routed layout with its SPEF; limit {MARGIN:.0f} ps")
        print(f"{'level':<11} {'macros':>6} {'pins':>6} {'untimed':>7} {'worst in':>9} {'worst out':>10} {'below':>6}  worst pin")
        for level, macros, pins, _ in results:
            timed = [pin for pin in pins if pin[2] == pin[2] and abs(pin[2]) != float("inf")]
            if not timed:
                raise CheckError(f"{level}: no timed path at any {MACRO} pin")
            inputs = [pin for pin in timed if pin[1] == "input"]
            outputs = [pin for pin in timed if pin[1] == "output"]
            if not inputs or not outputs:
                raise CheckError(f"{level}: no timed path {'into' if not inputs else 'out of'} the macros")
            below = [pin for pin in timed if pin[2] < MARGIN]
            worst = min(timed, key=lambda pin: pin[2])
            print(f"{level:<11} {macros:>6} {len(pins):>6} {len(pins) - len(timed):>7} "
                  f"{min(p[2] for p in inputs):>9.1f} {min(p[2] for p in outputs):>10.1f} {len(below):>6}  {worst[0]}")
            if below:
                misses.append((f"macro_slack/{level}", f"{len(below)} macro pins below {MARGIN:.0f} ps, "
                               f"worst {worst[2]:.1f} ps at {worst[0]}"))
    except (CheckError, pending.PendingError, OSError) as error:
        print(f"macro_slack: FAIL, cannot run: {error}")
        return 1

    # The register file's derates are constraints, not timing, so a wrong
    # margin fails whatever signoff/pending lists.
    print(f"\nRegister file setup and hold at its input pins; each the library's times {CHECK_DERATE:.2f}")
    print(f"{'level':<11} {'checks':>6} {'setup (library, timer)':>24} {'hold (library, timer)':>24} {'wrong':>6}")
    wrong_levels = 0
    for level, _, _, (count, values, wrong) in results:
        shown = {role: ", ".join(f"{library:.1f} {margin:.1f}" for library, margin in sorted(values[role])) or "none"
                 for role in values}
        print(f"{level:<11} {count:>6} {shown['setup']:>24} {shown['hold']:>24} {len(wrong):>6}")
        for line in wrong[:10]:
            print(f"FAIL macro_derate/{level}: {line}")
        if len(wrong) > 10:
            print(f"FAIL macro_derate/{level}: and {len(wrong) - 10} more")
        if wrong:
            wrong_levels += 1

    unlisted = 0
    for item, text in misses:
        entry = pending.listed(entries, item)
        if entry:
            print(f"listed miss: {item}: {text} (pending {entry[0]}: {entry[1]})")
        else:
            print(f"FAIL {item}: {text}")
            unlisted += 1
    if wrong_levels:
        print(f"macro_slack: FAIL, {wrong_levels} level(s) with register file setup or hold not the library's "
              f"times {CHECK_DERATE:.2f} ({os.path.join(args.constraints, 'memories.tcl')})")
    if unlisted:
        print(f"macro_slack: FAIL, {unlisted} level(s) below {MARGIN:.0f} ps")
    if wrong_levels or unlisted:
        return 1
    print(f"macro_slack: PASS, every functional macro path at {MARGIN:.0f} ps or more, "
          f"register file setup and hold at the library's times {CHECK_DERATE:.2f}"
          + (f" but {len(misses)} listed miss(es)" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
