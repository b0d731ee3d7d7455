#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

# NETLIST

CELL_FUNCTION = re.compile(r"^(\w+?)(x\d+(p\d+)?f?)?_ASAP7_75t_(R|L|SL)$")


def function_of(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bus_pins(directions):
    """Bit widths of the bus pins of a macro, from names such as data[12]."""
    widths = defaultdict(dict)
    for macro, pins in directions.items():
        for pin in pins:
            match = re.match(r"^(.+)\[(\d+)\]$", pin)
            if match:
                name, bit = match.group(1), int(match.group(2))
                widths[macro][name] = max(widths[macro].get(name, 0), bit + 1)
    return widths


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(\[\d+\])?)|(\{)|(\})|(,)")


def net_list(expression):
    """The bits of a connection, most significant first."""
    bits = []
    for match in TOKEN.finditer(expression + " "):
        if match.group(1):
            bits.append(match.group(1))
        elif match.group(2):
            bits.append(match.group(2))
    return bits


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}   # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}      # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        widths = bus_pins(directions)
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
            kind, high, low, name = match.group(1), match.group(3), match.group(4), match.group(5)
            names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(names)
        for match in re.finditer(r"^  (\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\n  \);", body, re.M | re.S):
            master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            name = name.lstrip("\\")
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", connections, re.S):
                pin, bits = pin_match.group(1), net_list(pin_match.group(2))
                if len(bits) == 1 and pin not in widths.get(master, {}):
                    pins[pin] = bits[0]
                else:
                    width = widths[master].get(pin)
                    if width != len(bits):
                        sys.exit(f"eco_cones: {name}.{pin} has {len(bits)} bits, its macro {width}")
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for {master} ({name})")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def is_register(self, name):
        return "CLK" in self.instances[name][1] and not self.instances[name][0].startswith("oau_")

    def is_partition(self, name):
        return self.instances[name][0].startswith("oau_")


# CELL FUNCTIONS
# From the typical Liberty views, one entry a function for every Vt.

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    functions.setdefault(cell, {})[pin] = (compile(python, cell, "eval"), text)
    return functions


# CONE FUNCTIONS
# Each net gets a signature, its value under the same random patterns at the
# registers, ports and partition pins of both netlists, and its support, the
# set of those leaves in its cone.

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def leaf_key(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    instance, pin = driver
    if instance == "":
        return ("port", pin)
    if netlist.is_partition(instance) or netlist.is_register(instance):
        return ("pin", instance, pin)
    function = function_of(netlist.instances[instance][0])
    if function in ("TIEHI", "TIELO"):
        return ("const", int(function == "TIEHI"))
    return None


class Cones:
    def __init__(self, functions):
        self.functions = functions
        self.leaf_index = {}

    def leaf(self, key):
        index = self.leaf_index.get(key)
        if index is None:
            index = self.leaf_index[key] = len(self.leaf_index)
        return index

    def value_of_leaf(self, key):
        if key[0] == "const":
            return MASK if key[1] else 0
        return random.Random(repr(key)).getrandbits(PATTERNS)

    def of_netlist(self, netlist):
        signature = {}
        support = {}

        for start in list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                key = leaf_key(netlist, net)
                if key is not None:
                    signature[net] = self.value_of_leaf(key)
                    support[net] = 0 if key[0] == "const" else 1 << self.leaf(key)
                    stack.pop()
                    continue
                instance, out_pin = netlist.driver[net]
                master, pins = netlist.instances[instance]
                inputs = {pin: other for pin, other in pins.items() if Cones.directions[master][pin] != "OUTPUT"}
                missing = [other for other in inputs.values() if other not in signature]
                if missing:
                    if any(other in stack for other in missing):
                        sys.exit(f"eco_cones: combinational loop through {net}")
                    stack.extend(missing)
                    continue
                function = self.functions.get(function_of(master), {}).get(out_pin)
                if function is None:
                    sys.exit(f"eco_cones: no function for {master} {out_pin}")
                function = function[0]
                values = {pin: signature[other] for pin, other in inputs.items()}
                signature[net] = eval(function, {}, {"v": values}) & MASK
                mask = 0
                for other in inputs.values():
                    mask |= support[other]
                support[net] = mask
                stack.pop()
        return signature, support

    directions = None


# PROOF
# Endpoints whose signatures agree but whose supports differ are proved
# equal by SAT in Yosys, one miter each.

def cone_verilog(netlist, cones, net):
    names = {}
    body = []
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in names:
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            if key[0] == "const":
                names[current] = "1'b1" if key[1] else "1'b0"
            else:
                names[current] = f"l{cones.leaf(key)}"
                leaves.add(names[current])
            continue
        names[current] = f"w{len(names)}"
        instance, out_pin = netlist.driver[current]
        master, pins = netlist.instances[instance]
        inputs = {pin: other for pin, other in pins.items() if Cones.directions[master][pin] != "OUTPUT"}
        stack.extend(inputs.values())
        body.append((current, out_pin, master, inputs))
    lines = []
    for current, out_pin, master, inputs in body:
        text = cones.functions[function_of(master)][out_pin][1]
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[inputs[match.group(1)]], text)
        lines.append(f"  wire {names[current]} = {text};")
    ports = sorted(leaves)
    return ports, lines, names[net]


def prove_equal(pairs, cones, old, new, folder):
    """Names of the endpoints whose old and new cones SAT proves equal."""
    text = []
    script = []
    for index, (end, old_net, new_net) in enumerate(pairs):
        old_ports, old_lines, old_out = cone_verilog(old, cones, old_net)
        new_ports, new_lines, new_out = cone_verilog(new, cones, new_net)
        ports = sorted(set(old_ports) | set(new_ports))
        for name, lines, out in ((f"old{index}", old_lines, old_out), (f"new{index}", new_lines, new_out)):
            header = ", ".join([f"input {port}" for port in ports] + ["output y"])
            text.append(f"module {name}({header});\n" + "\n".join(lines) + f"\n  assign y = {out};\nendmodule\n")
        script.append(f"miter -equiv -flatten -make_outputs old{index} new{index} miter{index}")
        script.append(f"tee -o {folder}/proof{index}.txt sat -prove trigger 0 miter{index}")
    with open(f"{folder}/cones.v", "w") as verilog:
        verilog.write("\n".join(text))
    with open(f"{folder}/proof.ys", "w") as ys:
        ys.write(f"read_verilog {folder}/cones.v\n" + "\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", f"{folder}/proof.ys"], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"eco_cones: the proof did not run: {result.stderr[-2000:]}")
    proved = set()
    for index, (end, _, _) in enumerate(pairs):
        with open(f"{folder}/proof{index}.txt") as proof:
            if "SUCCESS!" in proof.read():
                proved.add(end)
    return proved


def endpoints(netlist):
    """Register inputs, output ports and partition inputs, each with its net."""
    ends = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_register(name) or netlist.is_partition(name):
            for pin, net in pins.items():
                if Cones.directions[master][pin] != "OUTPUT":
                    ends[(name, pin)] = net
    for port in netlist.outputs:
        ends[("", port)] = port
    return ends


# DATABASE
# The dump of the routed database: one line a net, with its driver.

def read_database(path):
    nets = {}
    instances = {}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets[fields[1]] = tuple(fields[2:5])
            elif fields[0] == "inst":
                instances[fields[1]] = fields[2]
    return nets, instances


# PATCH

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of record")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--database", required=True, help="net and instance dump of the routed database")
    parser.add_argument("--prefix", default="eco1", help="start of new cell and net names")
    parser.add_argument("--patch", required=True, help="Tcl calls to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    Cones.directions = directions
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    cones = Cones(read_functions(args.lib))
    old_signature, old_support = cones.of_netlist(old)
    new_signature, new_support = cones.of_netlist(new)
    db_nets, db_instances = read_database(args.database)

    # CHANGED ENDPOINTS
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    removed = sorted(set(old_ends) - set(new_ends))
    added = sorted(set(new_ends) - set(old_ends))
    common = set(old_ends) & set(new_ends)
    changed = {end for end in common if old_signature[old_ends[end]] != new_signature[new_ends[end]]}
    doubtful = sorted(end for end in common - changed if old_support[old_ends[end]] != new_support[new_ends[end]])
    proved = prove_equal([(end, old_ends[end], new_ends[end]) for end in doubtful], cones, old, new, args.work)
    changed = sorted(changed | (set(doubtful) - proved))
    removed_registers = sorted({name for name, _ in removed if name and name not in new.instances})
    if removed_registers:
        sys.exit(f"eco_cones: registers of record gone from the new netlist: {removed_registers[:10]}")
    unexpected = [end for end in changed + added if end[0] == "" or new.is_partition(end[0])]
    if unexpected:
        sys.exit(f"eco_cones: ports or partition pins change, which this script does not patch: {unexpected[:10]}")
    new_registers = sorted({name for name, _ in added})
    for name in new_registers:
        if name in db_instances:
            sys.exit(f"eco_cones: new register {name} is already in the database")

    # REUSABLE NETS
    # A net of record stands in the database if its driver there is the same
    # gate, resized at most. A net of the new cone takes it if both have the
    # same support and signature, and the signature is no near constant, as
    # a wide decode's would be.
    reusable = {}
    for net, value in old_signature.items():
        if not 16 <= bin(value).count("1") <= PATTERNS - 16:
            continue
        driver = old.driver.get(net)
        if driver is None or net not in db_nets or driver[0] == "":
            continue
        db_driver, db_pin, db_master = db_nets[net]
        master = old.instances[driver[0]][0]
        if db_driver == driver[0] and db_pin == driver[1] and function_of(db_master) == function_of(master):
            reusable.setdefault((value, old_support[net]), net)

    # NEW CONES
    new_net_ids = {}
    gates = []
    reused = set()

    def source(net):
        number = (new_signature[net], new_support[net])
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "":
            return f"port {tcl_word(pin)}"
        master = new.instances[instance][0]
        if new.is_register(instance) or new.is_partition(instance):
            return f"pin {tcl_word(instance)} {pin}"
        if number in reusable:
            reused.add(reusable[number])
            return f"net {tcl_word(reusable[number])}"
        if function_of(master) == "BUF":
            inputs = [other for other_pin, other in new.instances[instance][1].items()
                      if directions[master][other_pin] != "OUTPUT"]
            return source(inputs[0])
        if net not in new_net_ids:
            new_net_ids[net] = len(new_net_ids)
            master, pins = new.instances[instance]
            inputs = []
            for other_pin, other in sorted(pins.items()):
                if directions[master][other_pin] == "OUTPUT":
                    continue
                inputs.append((other_pin, source(other)))
            module = instance.rsplit(".", 1)[0] + "." if "." in instance else ""
            gates.append((f"{module}{args.prefix}_{len(gates)}", master, inputs, pin, new_net_ids[net]))
        return f"new {new_net_ids[net]}"

    connections = []
    for end in sorted(changed) + added:
        name, pin = end
        if pin == "CLK":
            continue
        connections.append((name, pin, source(new_ends[end])))

    # TCL
    with open(args.patch, "w") as patch:
        patch.write(f"# {len(gates)} gates, {len(new_registers)} new registers, {len(connections)} register inputs\n")
        for name in new_registers:
            patch.write(f"eco_register {tcl_word(name)} {new.instances[name][0]}\n")
        for name, master, inputs, out_pin, net in gates:
            pins = " ".join(f"{pin} {{{text}}}" for pin, text in inputs)
            patch.write(f"eco_gate {tcl_word(name)} {master} {out_pin} {net} {{{pins}}}\n")
        for name, pin, text in connections:
            patch.write(f"eco_connect {tcl_word(name)} {pin} {text}\n")

    with open(args.report, "w") as report:
        report.write(f"registers of record {sum(1 for name in old.instances if old.is_register(name))}, "
                     f"resynthesized {sum(1 for name in new.instances if new.is_register(name))}\n")
        report.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  new {name}\n")
        report.write(f"register inputs of equal function but other support, proved equal {len(proved)} of {len(doubtful)}\n")
        report.write(f"changed register inputs {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  changed {name} {pin}\n")
        report.write(f"gates of the new cones {len(gates)}, nets of record taken from the database {len(reused)}\n")
        functions = defaultdict(int)
        for _, master, _, _, _ in gates:
            functions[function_of(master)] += 1
        report.write("gates by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(functions.items())) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
