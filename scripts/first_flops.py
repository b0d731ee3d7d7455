#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_netlist import Netlist, NetlistError, read_lef  # noqa: E402

MACRO = "fakeregfile_128x64"
OUTPUT = "rdata_out"


class CheckError(Exception):
    pass


# LIBERTY
# The flops are the cells with an ff group. Their data pin is read from
# next_state: the one pin it names, or for a scan flop the input that the
# select pin passes when it is low, since SI and SE form the flop's own mux.
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
FF = re.compile(r"^\s*ff\s*\(")
NEXT_STATE = re.compile(r'^\s*next_state\s*:\s*"([^"]*)"\s*;')


def read_flops(paths):
    flops = {}
    for path in paths:
        cell = None
        cell_depth = ff_depth = None
        depth = 0
        for line in Path(path).read_text().splitlines():
            match = CELL.match(line)
            if match:
                cell, cell_depth = match.group(1), depth
            elif cell and FF.match(line):
                ff_depth = depth
                flops.setdefault(cell, None)
            elif cell and ff_depth is not None and NEXT_STATE.match(line):
                flops[cell] = data_pin(cell, NEXT_STATE.match(line).group(1))
            depth += line.count("{") - line.count("}")
            if ff_depth is not None and depth <= ff_depth:
                ff_depth = None
            if cell and depth <= cell_depth:
                cell = None
    if not flops:
        raise CheckError("no flop in the Liberty files given")
    return flops


def data_pin(cell, expression):
    function = parse_function(expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    if len(names) == 1:
        return names[0]

    def depends(values, name):
        low = function({**values, name: False})
        high = function({**values, name: True})
        return low != high

    def support(fixed):
        free = [name for name in names if name not in fixed]
        found = set()
        for bits in itertools.product((False, True), repeat=len(free)):
            values = {**fixed, **dict(zip(free, bits))}
            found |= {name for name in free if depends(values, name)}
        return found

    selected = []
    for select in names:
        low, high = support({select: False}), support({select: True})
        if len(low) == 1 and len(high) == 1 and low != high:
            selected.append(next(iter(low)))
    return selected[0] if len(selected) == 1 else None


def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda values: any(term(values) for term in terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def product():
        terms = [factor()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return lambda values: all(term(values) for term in terms)

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            result = lambda values: not inner(values)
        elif token == "(":
            result = either()
            if take() != ")":
                raise CheckError(f"unbalanced next_state {expression}")
        elif token in ("0", "1"):
            result = lambda values, constant=token == "1": constant
        elif re.match(r"[A-Za-z_]", token):
            result = lambda values, name=token: values[name]
        else:
            raise CheckError(f"unread next_state {expression}")
        while peek() == "'":
            take()
            inner = result
            result = lambda values, inner=inner: not inner(values)
        return result

    function = either()
    if position != len(tokens):
        raise CheckError(f"unread next_state {expression}")
    return function


# FIRST FLOPS
def check(netlist, flops):
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell == MACRO)
    if not macros:
        raise CheckError(f"{netlist.path}: no {MACRO}")
    width = sum(1 for pin in netlist.cells[MACRO] if pin.startswith(OUTPUT + "["))
    if not width:
        raise CheckError(f"the LEF view of {MACRO} has no {OUTPUT} pins")
    violations = []
    first_flops = set()
    bits = 0
    for macro in macros:
        for bit in range(width):
            pin = f"{OUTPUT}[{bit}]"
            bits += 1
            net = netlist.net(macro, pin)
            where = f"{macro}/{pin}"
            if net is None:
                violations.append(f"{where}: not connected")
                continue
            loads = netlist.sinks.get(net, [])
            named = ", ".join(describe(netlist, instance, load_pin) for instance, load_pin in loads) or "nothing"
            if len(loads) != 1:
                violations.append(f"{where}: net {net} has {len(loads)} loads ({named}), not one")
                continue
            instance, load_pin = loads[0]
            if instance is None:
                violations.append(f"{where}: net {net} goes to the output port {load_pin}")
                continue
            cell = netlist.cell(instance)
            if cell not in flops:
                violations.append(f"{where}: net {net} drives {named}, which is not a flop")
            elif flops[cell] is None:
                violations.append(f"{where}: net {net} drives {named}, a flop whose data pin next_state does not tell")
            elif load_pin != flops[cell]:
                violations.append(f"{where}: net {net} drives {named}, not the flop's data pin {flops[cell]}")
            else:
                first_flops.add(instance)
    if not violations and len(first_flops) != bits:
        violations.append(f"{bits} bits reach only {len(first_flops)} flops")
    return macros, bits, first_flops, violations


def describe(netlist, instance, pin):
    return f"port {pin}" if instance is None else f"{netlist.cell(instance)} {instance}/{pin}"


def main():
    parser = argparse.ArgumentParser(description="Every register file output bit must go straight to one flop's data pin.")
    parser.add_argument("--lef", action="append", default=[], help="LEF views of the cells and the register file")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files of the sequential cells")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failed = 0
    try:
        if not args.lef or not args.liberty:
            raise CheckError("no LEF or no Liberty file given")
        for path in args.lef + args.liberty:
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        cells, blocks = read_lef(args.lef)
        if MACRO not in cells:
            raise CheckError(f"no LEF view of {MACRO}")
        flops = read_flops(args.liberty)
    except (CheckError, OSError) as error:
        print(f"first_flops: FAIL, cannot run: {error}")
        return 1

    for path in args.netlists:
        try:
            if not Path(path).is_file():
                raise CheckError(f"no netlist {path}")
            try:
                netlist = Netlist(path, cells, blocks)
            except (ValueError, IndexError, KeyError) as error:
                raise CheckError(f"{path}: unparsed netlist ({type(error).__name__}: {error})")
            macros, bits, first_flops, violations = check(netlist, flops)
        except (CheckError, NetlistError, OSError) as error:
            print(f"first_flops: FAIL, cannot check: {error}")
            failed += 1
            continue
        print(f"{netlist.module}: {len(macros)} macros, {bits} {OUTPUT} bits, {len(first_flops)} first flops, "
              f"{len(violations)} violations ({path})")
        for line in violations:
            print(f"VIOLATION {netlist.module}: {line}")
        if violations:
            failed += 1
    if failed:
        print(f"first_flops: FAIL, {failed} of {len(args.netlists)} netlist(s)")
        return 1
    print(f"first_flops: PASS, every {OUTPUT} bit drives exactly one flop's data pin in {len(args.netlists)} netlist(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
