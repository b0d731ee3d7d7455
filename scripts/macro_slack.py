#!/usr/bin/env python3
import argparse
import os
import sys

import pending
from timing_session import CheckError, Lock, finish, flow_libraries, input_key, require, start, tcl_list

HERE = os.path.dirname(os.path.abspath(__file__))
COMMON_SCRIPT = os.path.join(HERE, "timing_common.tcl")
SESSION_SCRIPT = os.path.join(HERE, "macro_slack.tcl")
LEVELS = ["oau_slice", "oau_intake"]
MACRO = "fakeregfile_128x64"
MARGIN = 30.0                               # ps, the specification's setup slack on functional macro paths
TIMEOUT = 1800


def session(args, level):
    base = os.path.join(args.build, level, "layout", "6_final")
    netlist = require(base + ".v", f"routed netlist of {level}")
    spef = require(base + ".spef", f"SPEF of {level}")
    sdc = require(os.path.join(args.constraints, f"{level}_func.sdc"), "functional SDC")
    libraries = flow_libraries(args.flow, "slow")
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
        return report_path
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
    return report_path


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
    return macros, pins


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
                macros, pins = read_report(session(args, level), level)
                results.append((level, macros, pins))
        print(f"\nFunctional mode, slow corner, routed layout with its SPEF; limit {MARGIN:.0f} ps")
        print(f"{'level':<11} {'macros':>6} {'pins':>6} {'untimed':>7} {'worst in':>9} {'worst out':>10} {'below':>6}  worst pin")
        for level, macros, pins in results:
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

    unlisted = 0
    for item, text in misses:
        entry = pending.listed(entries, item)
        if entry:
            print(f"listed miss: {item}: {text} (pending {entry[0]}: {entry[1]})")
        else:
            print(f"FAIL {item}: {text}")
            unlisted += 1
    if unlisted:
        print(f"macro_slack: FAIL, {unlisted} level(s) below {MARGIN:.0f} ps")
        return 1
    print(f"macro_slack: PASS, every functional macro path at {MARGIN:.0f} ps or more"
          + (f" but {len(misses)} listed miss(es)" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
