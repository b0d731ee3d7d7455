#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_netlist import Netlist, NetlistError, read_lef  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "oau"


def port_index(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


def scope(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else ""


# SCAN CHAINS
def next_stage(netlist, net, partitions):
    """The one scan stage that a net feeds: a flop's SI, a partition's scan_in or a scan_out port."""
    stages = []
    for instance, pin, inverted in netlist.loads(net):
        if instance is None and pin.startswith("scan_out["):
            stages.append((None, pin, inverted))
        elif instance is not None and pin == "SI" and netlist.is_scan_flop(instance):
            stages.append((instance, pin, inverted))
        elif instance is not None and netlist.cell(instance) in partitions and pin.startswith("scan_in["):
            stages.append((instance, pin, inverted))
    if len(stages) != 1:
        found = ", ".join(f"{instance or 'port'}/{pin}" for instance, pin, _ in stages) or "nothing"
        raise NetlistError(f"{netlist.path}: net {net} feeds {found}, not exactly one scan stage")
    return stages[0]


def flop_output(netlist, flop):
    outputs = [pin for pin in netlist.output_pins(flop) if netlist.net(flop, pin) is not None]
    if len(outputs) != 1:
        raise NetlistError(f"{netlist.path}: scan flop {flop} has outputs {outputs}, not one")
    return outputs[0]


def trace_chain(netlist, scan_in, partitions):
    """Follows a chain from a scan_in port to its scan_out port, entering partitions by their own chains."""
    segments = []
    clocks = set()
    flops = []
    visited = set()
    inverted = False
    net = scan_in
    while True:
        instance, pin, stage_inverted = next_stage(netlist, net, partitions)
        inverted ^= stage_inverted
        if instance is None:
            return {"scan_in": scan_in, "scan_out": pin, "segments": segments, "clocks": clocks,
                    "flops": flops, "inverted": inverted}
        if pin == "SI":
            if instance in visited:
                raise NetlistError(f"{netlist.path}: the chain from {scan_in} returns to {instance}")
            visited.add(instance)
            flops.append(instance)
            clocks.add(netlist.clock_source(instance, "CLK"))
            output = flop_output(netlist, instance)
            inverted ^= output == "QN"
            if not segments or segments[-1]["instance"] is not None:
                segments.append({"instance": None, "chain": None, "flops": 0})
            segments[-1]["flops"] += 1
            net = netlist.net(instance, output)
        else:
            inner = partitions[netlist.cell(instance)][port_index(pin)]
            inverted ^= inner["inverted"]
            for clock in inner["clocks"]:
                clocks.add(netlist.clock_source(instance, clock))
            flops += [f"{instance}.{flop}" for flop in inner["flops"]]
            segments.append({"instance": instance, "chain": port_index(pin), "flops": len(inner["flops"])})
            net = netlist.net(instance, inner["scan_out"])
            if net is None:
                raise NetlistError(f"{netlist.path}: {instance}/{inner['scan_out']} is not connected")


def level_chains(netlist, partitions):
    scan_ins = sorted((port for port in netlist.inputs if port.startswith("scan_in[")), key=port_index)
    if not scan_ins:
        raise NetlistError(f"{netlist.path}: no scan_in ports")
    chains = [trace_chain(netlist, port, partitions) for port in scan_ins]
    ends = Counter(chain["scan_out"] for chain in chains)
    scan_outs = {port for port in netlist.outputs if port.startswith("scan_out[")}
    for port in sorted(scan_outs - set(ends), key=port_index):
        raise NetlistError(f"{netlist.path}: no chain ends at {port}")
    for port, count in ends.items():
        if count > 1:
            raise NetlistError(f"{netlist.path}: {count} chains end at {port}")
    on_chains = Counter(flop for chain in chains for flop in chain["flops"])
    for flop, count in on_chains.items():
        if count > 1:
            raise NetlistError(f"{netlist.path}: flop {flop} is on {count} chains")
    return chains


def register_summary(netlist, chains, partitions):
    """Own scan flops of a level, those on its chains, and its registers without scan."""
    own = [instance for instance in netlist.instances
           if netlist.is_register(instance) and netlist.cell(instance) not in netlist.blocks]
    scan = [instance for instance in own if netlist.is_scan_flop(instance)]
    chained = {flop for chain in chains for flop in chain["flops"] if flop in netlist.instances}
    plain = sorted(instance for instance in own if not netlist.is_scan_flop(instance))
    return {"scan": len(scan), "chained": len(chained & set(scan)), "plain": plain}


# BIST CONTROLLERS
def controllers(netlist, partitions):
    """Each macro's controller: the block whose register selects the test multiplexers on every macro input,
    and which reads the macro's outputs within two register stages."""
    found = {}
    macros = [instance for instance, (cell, _) in netlist.instances.items()
              if cell in netlist.blocks and cell not in partitions]
    for macro in sorted(macros):
        common = None
        for pin in netlist.input_pins(macro):
            registers = netlist.fanin_registers(macro, [pin])
            if registers:
                common = registers if common is None else common & registers
        selects = {scope(register) for register in common or ()}
        if len(selects) != 1:
            raise NetlistError(f"{netlist.path}: the registers that reach every input of {macro} "
                               f"lie in {sorted(selects) or 'no block'}, not in one controller")
        controller = selects.pop()
        first = netlist.fanout_registers(macro, netlist.output_pins(macro))
        second = set()
        for register in first:
            second |= netlist.fanout_registers(register, netlist.output_pins(register))
        if not any(register.startswith(controller + ".") for register in first | second):
            raise NetlistError(f"{netlist.path}: {controller} selects the inputs of {macro} but does not read it")
        found.setdefault(controller, []).append(macro)
    return found


def driving_block(netlist, instance, pin):
    blocks = {scope(register) for register in netlist.fanin_registers(instance, [pin])}
    if len(blocks) != 1:
        raise NetlistError(f"{netlist.path}: {instance}/{pin} is driven from {sorted(blocks) or 'no register'}")
    return blocks.pop()


# DOCUMENT
def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def literal(text):
    return f"``{text}``"


def macro_list(macros):
    return ", ".join(literal(macro) for macro in macros)


def document(partition_data, top_chains, top_controllers, started_by, summaries, title, release):
    read_from = f"This map of release {release} is read" if release else "This map is read"
    lines = [
        ".. Generated by scripts/test_map.py from the routed netlists of every level; do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"{read_from} from the routed netlists of the top and of both partitions. It names every BIST "
        "controller with the macros whose test multiplexers it selects and whose read data it takes in, "
        "and every scan chain from its top-level ports through the partition that holds it. The procedures "
        "are in the interface specification (sections BIST, Registers, and Scan and test).",
        "",
        "BIST controllers",
        "----------------",
        "",
    ]
    rows = []
    for instance, cell in sorted(partition_data["instances"].items()):
        for controller, macros in sorted(partition_data[cell]["controllers"].items()):
            rows.append([literal(instance), literal(f"{instance}.{controller}"), literal(started_by[instance]),
                         str(len(macros)), macro_list(f"{instance}.{macro}" for macro in macros)])
    for controller, macros in sorted(top_controllers.items()):
        rows.append(["top", literal(controller), "", str(len(macros)), macro_list(macros)])
    total = sum(int(row[3]) for row in rows)
    table(lines, ["Partition", "Controller", "Started by", "Macros", "Macro instances"], rows)
    lines += [f"{len(rows)} controllers test {total} macros.", ""]

    lines += [
        "Scan chains",
        "-----------",
        "",
        "A chain is numbered by its top-level ports ``scan_in[N]`` and ``scan_out[N]``. Partition chains are "
        "named by the partition's own port index. The last column says whether ``scan_out`` returns the data "
        "shifted in or its complement, counting every inverting stage on the way. ``scan_en`` and "
        "``test_mode`` are high during shift.",
        "",
    ]
    rows = []
    for chain in top_chains:
        where = ", ".join("top" if segment["instance"] is None else
                          f"{literal(segment['instance'])} chain {segment['chain']}" for segment in chain["segments"])
        rows.append([str(port_index(chain["scan_in"])), where, ", ".join(literal(clock) for clock in sorted(chain["clocks"])),
                     f"{len(chain['flops']):,}", literal(chain["scan_in"]), literal(chain["scan_out"]),
                     "inverted" if chain["inverted"] else "true"])
    table(lines, ["Chain", "Partition", "Clock", "Flops", "Scan in", "Scan out", "Output"], rows)
    longest = max(len(chain["flops"]) for chain in top_chains)
    lines += [f"{len(top_chains)} chains hold {sum(len(chain['flops']) for chain in top_chains):,} flops, "
              f"and the longest holds {longest:,}.", ""]

    lines += [
        "Registers without scan",
        "----------------------",
        "",
        "Every scan flop of a level lies on one chain. Registers of other kinds are counted by the block that "
        "holds them.",
        "",
    ]
    rows = []
    for level, summary in summaries:
        plain = Counter(scope(register) or "top" for register in summary["plain"])
        rows.append([literal(level), f"{summary['scan']:,}", f"{summary['chained']:,}",
                     str(len(summary["plain"])),
                     ", ".join(f"{literal(block)} ({count})" for block, count in sorted(plain.items())) or "none"])
    table(lines, ["Level", "Scan flops", "On a chain", "Other registers", "Where"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--lef", action="append", default=[], help="kit LEF files of the cells and macros")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--doc", default=str(ROOT / "doc" / "test_map.rst"))
    parser.add_argument("--check", action="store_true", help="fail where the document differs")
    parser.add_argument("--title", default="Test map")
    parser.add_argument("--release", default=None, help="the release that the routed netlists make")
    args = parser.parse_args()
    build = Path(args.build)

    lefs = list(args.lef)
    for partition in args.partition:
        lefs.append(build / partition / "views" / f"{partition}.lef")
    for path in lefs:
        if not Path(path).is_file():
            sys.exit(f"test_map: {path} is missing")
    cells, blocks = read_lef(lefs)

    try:
        partition_data = {"instances": {}}
        partition_chains = {}
        summaries = []
        for partition in args.partition:
            netlist = Netlist(build / partition / "layout" / "6_final.v", cells, blocks)
            chains = level_chains(netlist, {})
            partition_chains[partition] = {port_index(chain["scan_in"]): chain for chain in chains}
            partition_data[partition] = {"controllers": controllers(netlist, args.partition)}
            summaries.append((partition, register_summary(netlist, chains, {})))
        top = Netlist(build / TOP / "layout" / "6_final.v", cells, blocks)
        top_chains = level_chains(top, partition_chains)
        summaries.insert(0, (TOP, register_summary(top, top_chains, partition_chains)))
        started_by = {}
        for instance, (cell, _) in top.instances.items():
            if cell in partition_chains:
                partition_data["instances"][instance] = cell
                started_by[instance] = driving_block(top, instance, "bist_start")
        missing = set(args.partition) - set(partition_data["instances"].values())
        if missing:
            raise NetlistError(f"the top places no instance of {sorted(missing)}")
        top_controllers = controllers(top, args.partition)
    except NetlistError as error:
        sys.exit(f"test_map: {error}")

    for chain in top_chains:
        if len(chain["clocks"]) != 1:
            sys.exit(f"test_map: chain {chain['scan_in']} mixes the clocks {sorted(chain['clocks'])}")
    for level, summary in summaries:
        if summary["chained"] != summary["scan"]:
            sys.exit(f"test_map: {summary['scan'] - summary['chained']} scan flops of {level} are on no chain")

    text = document(partition_data, top_chains, top_controllers, started_by, summaries, args.title, args.release) + "\n"
    doc = Path(args.doc)
    if args.check:
        committed = doc.read_text() if doc.exists() else ""
        if committed != text:
            diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), str(doc), "generated", lineterm="")
            print("\n".join(list(diff)[:60]))
            sys.exit(f"test_map: {doc} differs from the routed design; run make test-map")
        print(f"test_map: {doc} matches the routed design ({len(top_chains)} chains)")
    else:
        doc.write_text(text)
        print(f"test_map: wrote {doc} ({len(top_chains)} chains)")


main()
