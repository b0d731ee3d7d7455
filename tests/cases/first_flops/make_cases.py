#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from routed_netlist import Netlist, read_lef  # noqa: E402

MACRO = "fakeregfile_128x64"
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def fail(text):
    sys.exit(f"make_cases: {text}")


def statement_span(text, cell, instance):
    """Start and end of an instance's statement, from its cell name to its semicolon."""
    name = re.escape(instance)
    found = list(re.finditer(rf"(^|\s){re.escape(cell)}\s+(\\{name}\s|{name}\s*\()", text))
    if len(found) != 1:
        fail(f"{len(found)} statements of {cell} {instance}")
    start = found[0].start(0)
    return start, text.index(";", start) + 1


def connection_span(text, start, end, pin):
    """Start and end of the expression inside .pin( ... ) in a statement."""
    found = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, start, end)
    if not found:
        fail(f"no .{pin}( in {text[start:start + 80]!r}")
    depth = 0
    for position in range(found.end(), end):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            if depth == 0:
                return found.end(), position
            depth -= 1
    fail(f"unbalanced .{pin}(")


def replace_bit(text, macro, bit, width, net):
    """The netlist with the macro's output bit on a new net, and the net it had."""
    start, end = statement_span(text, MACRO, macro)
    inner_start, inner_end = connection_span(text, start, end, "rdata_out")
    inner = text[inner_start:inner_end].strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        fail(f"rdata_out of {macro} is not a concatenation: {inner[:60]}")
    elements = inner[1:-1].split(",")
    if len(elements) != width:
        fail(f"rdata_out of {macro} has {len(elements)} bits, not {width}")
    position = width - 1 - bit
    old = elements[position].strip()
    if old.startswith("\\"):
        old += " "
    elements[position] = f" {net} "
    edited = "{" + ",".join(elements) + "}"
    return text[:inner_start] + edited + text[inner_end:], old


def add_before(text, macro, lines):
    start, _ = statement_span(text, MACRO, macro)
    line_start = text.rfind("\n", 0, start) + 1
    return text[:line_start] + "".join(f"  {line}\n" for line in lines) + text[line_start:]


def main():
    parser = argparse.ArgumentParser(description="Write bad netlists for the first-flop check from a good one.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instance", required=True, help="the register file whose output bit is spoiled")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    cells, blocks = read_lef(args.lef)
    netlist = Netlist(args.netlist, cells, blocks)
    if netlist.instances.get(args.instance, (None,))[0] != MACRO:
        fail(f"{args.netlist} has no {MACRO} {args.instance}")
    width = sum(1 for pin in cells[MACRO] if pin.startswith("rdata_out["))
    pin = f"rdata_out[{args.bit}]"
    loads = netlist.sinks.get(netlist.net(args.instance, pin), [])
    if len(loads) != 1 or loads[0][0] is None:
        fail(f"{args.instance}/{pin} does not drive one cell in {args.netlist}")
    flop, flop_pin = loads[0]

    # BUFFER
    # The bit reaches its flop through a buffer.
    edited, old = replace_bit(text, args.instance, args.bit, width, "first_flops_case_net")
    edited = add_before(edited, args.instance, [
        "wire first_flops_case_net;",
        f"{BUFFER} first_flops_case_buffer (.A(first_flops_case_net), .Y({old}));"])
    (out / "buffer.v").write_text(edited)

    # FANOUT
    # An inverter loads the bit beside its flop.
    edited = add_before(text, args.instance, [
        "wire first_flops_case_open;",
        f"{INVERTER} first_flops_case_load (.A({old}), .Y(first_flops_case_open));"])
    (out / "fanout.v").write_text(edited)

    # SCAN INPUT
    # The bit drives the flop's scan input, and the scan chain its D pin.
    start, end = statement_span(text, netlist.cell(flop), flop)
    if "SI" not in netlist.instances[flop][1] or flop_pin != "D":
        fail(f"{flop} ({netlist.cell(flop)}) is no scan flop loaded on D, so no scan input case")
    data = connection_span(text, start, end, "D")
    scan = connection_span(text, start, end, "SI")
    data_net, scan_net = text[data[0]:data[1]], text[scan[0]:scan[1]]
    spans = sorted([(data, scan_net), (scan, data_net)], reverse=True)
    edited = text
    for (span_start, span_end), net in spans:
        edited = edited[:span_start] + net + edited[span_end:]
    (out / "scan_input.v").write_text(edited)

    # NO MACRO, UNPARSED
    start, end = statement_span(text, MACRO, args.instance)
    edited = text
    while True:
        found = re.search(rf"(^|\s){MACRO}\s", edited)
        if not found:
            break
        edited = edited[:found.start(0)] + "\n" + edited[edited.index(";", found.start(0)) + 1:]
    (out / "no_macro.v").write_text(edited)
    (out / "unparsed.v").write_text(text[:start] + f"  {BUFFER} = first_flops_case_broken;\n" + text[start:])

    print(f"make_cases: {out} holds {args.instance}/{pin} through a buffer, with a second load and on {flop}/SI, "
          f"a netlist without {MACRO} and one with a statement that is no instance")


if __name__ == "__main__":
    main()
