import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.]")


class NetlistError(Exception):
    pass


def read_lef(paths):
    """Signal pin directions of every LEF macro, {cell: {pin: direction}}, and the cells of CLASS BLOCK."""
    cells = {}
    blocks = set()
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "CLASS" and cell and not pin and words[1] == "BLOCK":
                blocks.add(cell)
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                cells[cell][pin] = words[1].lower()
            elif words[0] == "USE" and cell and pin and words[1] in ("POWER", "GROUND"):
                cells[cell].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells, blocks


class Netlist:
    def __init__(self, path, cells, blocks):
        self.path = Path(path)
        self.cells = cells
        self.blocks = blocks
        self.widths = {}        # bus name: (msb, lsb)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}     # name: (cell, {pin: net})
        self.driver = {}        # net: (instance, pin), or (None, port) for an input port
        self.sinks = {}         # net: [(instance, pin)], (None, port) for an output port
        self._parse(self.path.read_text())

    # PARSING
    def _parse(self, text):
        tokens = TOKEN.findall(text)
        if "module" not in tokens:
            raise NetlistError(f"{self.path}: no module")
        position = tokens.index("module")
        self.module = tokens[position + 1]
        position = tokens.index(";", position) + 1
        while position < len(tokens):
            word = tokens[position]
            end = tokens.index(";", position) if word != "endmodule" else position
            statement = tokens[position:end]
            position = end + 1
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif word == "assign":
                raise NetlistError(f"{self.path}: assign statements are not read")
            else:
                self._instance(statement)

    def _declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = self._name(name)
            if width:
                self.widths[name] = width
            bits = self._bits(name) if width else [name]
            if kind == "input":
                self.inputs.update(bits)
                for bit in bits:
                    self.driver[bit] = (None, bit)
            elif kind == "output":
                self.outputs.update(bits)
                for bit in bits:
                    self.sinks.setdefault(bit, []).append((None, bit))

    def _bits(self, name):
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _expression(self, tokens):
        """The bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if re.match(r"\d+'", token):
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits += [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
                position += 1
                continue
            name = self._name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == "]":
                    bits.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                else:
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    position += 6
                continue
            bits += self._bits(name) if name in self.widths else [name]
            position += 1
        return bits

    def _instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{self.path}: unparsed statement: {' '.join(statement[:8])}")
        cell = statement[0]
        name = self._name(statement[1])
        if cell not in self.cells:
            raise NetlistError(f"{self.path}: instance {name} of {cell}, which no LEF view gives")
        directions = self.cells[cell]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self._expression(statement[start:end])
            position = end + 1
            if not bits:
                continue
            if len(bits) == 1 and pin in directions:
                pin_bits = [pin]
            else:
                pin_bits = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
            for pin_bit, net in zip(pin_bits, bits):
                if pin_bit not in directions:
                    raise NetlistError(f"{self.path}: {cell} has no pin {pin_bit} (instance {name})")
                pins[pin_bit] = net
                if directions[pin_bit] == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin_bit)
                else:
                    self.sinks.setdefault(net, []).append((name, pin_bit))
        self.instances[name] = (cell, pins)

    # QUERIES
    def cell(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def direction(self, instance, pin):
        return self.cells[self.cell(instance)][pin]

    def input_pins(self, instance):
        return [pin for pin in self.instances[instance][1] if self.direction(instance, pin) != "output"]

    def output_pins(self, instance):
        return [pin for pin in self.instances[instance][1] if self.direction(instance, pin) == "output"]

    def is_repeater(self, instance):
        """A buffer or inverter: one signal input and one output."""
        cell = self.cell(instance)
        pins = self.cells[cell]
        ins = [pin for pin, direction in pins.items() if direction == "input"]
        outs = [pin for pin, direction in pins.items() if direction == "output"]
        return len(ins) == 1 and len(outs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", cell)

    def inverts(self, instance):
        return self.cell(instance).startswith(("INV", "CKINV"))

    def is_scan_flop(self, instance):
        pins = self.cells[self.cell(instance)]
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def is_register(self, instance):
        pins = self.cells[self.cell(instance)]
        return ("CLK" in pins and "GCLK" not in pins) or self.cell(instance) in self.blocks

    # TRACING
    def loads(self, net):
        """The pins that a net reaches through buffers and inverters, each with its inversion."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.sinks.get(net, []):
                if instance is not None and self.is_repeater(instance):
                    output = self.output_pins(instance)[0]
                    stack.append((self.net(instance, output), inverted != bool(self.inverts(instance))))
                else:
                    found.append((instance, pin, inverted))
        return found

    def clock_source(self, instance, pin):
        """The input port that clocks a pin, through buffers, inverters and clock gates."""
        net = self.net(instance, pin)
        while True:
            if net not in self.driver:
                raise NetlistError(f"{self.path}: clock of {instance}/{pin} is undriven at net {net}")
            source, source_pin = self.driver[net]
            if source is None:
                return source_pin
            if self.is_repeater(source):
                net = self.net(source, self.input_pins(source)[0])
            elif source_pin == "GCLK":
                net = self.net(source, "CLK")
            else:
                raise NetlistError(f"{self.path}: clock of {instance}/{pin} comes from {source}/{source_pin} "
                                   f"({self.cell(source)}), which is neither a buffer nor a clock gate")

    def fanin_registers(self, instance, pins):
        """Registers whose outputs reach the pins through logic alone."""
        registers = set()
        seen = set()
        stack = [self.net(instance, pin) for pin in pins]
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in self.driver:
                continue
            seen.add(net)
            source = self.driver[net][0]
            if source is None:
                continue
            if self.is_register(source):
                registers.add(source)
            else:
                stack += [self.net(source, pin) for pin in self.input_pins(source)]
        return registers

    def fanout_registers(self, instance, pins):
        """Registers that the pins reach through logic alone."""
        registers = set()
        seen = set()
        stack = [self.net(instance, pin) for pin in pins]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for sink, _ in self.sinks.get(net, []):
                if sink is None:
                    continue
                if self.is_register(sink):
                    registers.add(sink)
                else:
                    stack += [self.net(sink, pin) for pin in self.output_pins(sink)]
        return registers
