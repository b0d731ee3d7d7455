#!/usr/bin/env python3
import argparse
import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))
CONSTRAINTS = os.path.join(HERE, "..", "..", "..", "constraints")

# CELL PINS
CELLS = {
    "BUFx2_ASAP7_75t_R": {"A": "I", "Y": "O"},
    "BUFx2_ASAP7_75t_SL": {"A": "I", "Y": "O"},
    "BUFx4_ASAP7_75t_R": {"A": "I", "Y": "O"},
    "DFFHQNx1_ASAP7_75t_R": {"CLK": "I", "D": "I", "QN": "O"},
    "ICGx1_ASAP7_75t_R": {"CLK": "I", "ENA": "I", "SE": "I", "GCLK": "O"},
    "fakeregfile_128x64": dict(
        [("rclk", "I"), ("wclk", "I"), ("wen_in", "I"), ("ren_in", "I")]
        + [(f"raddr_in[{bit}]", "I") for bit in range(7)] + [(f"waddr_in[{bit}]", "I") for bit in range(7)]
        + [(f"wdata_in[{bit}]", "I") for bit in range(64)] + [(f"wmask_in[{bit}]", "I") for bit in range(64)]
        + [(f"rdata_out[{bit}]", "O") for bit in range(64)]),
}


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports                   # [(name, "I" or "O")]
        self.instances = []                  # [(name, cell, {pin: net})]
        self.wire_ohms = {}                  # resistance of each load's wire where it is not 20 ohms

    def add(self, name, cell, pins):
        # Every bit of a bus pin is connected: an unused output to a net of
        # its own, an unused input to a floating net.
        for pin, direction in CELLS.get(cell, {}).items():
            if "[" in pin and pin not in pins:
                bit = pin.replace("[", "_").rstrip("]")
                pins[pin] = f"{name}_{bit}_{'open' if direction == 'O' else 'float'}"
        self.instances.append((name, cell, pins))

    def pins_of(self, cell):
        return CELLS[cell] if cell in CELLS else dict(LEVELS[cell].ports)

    def nets(self):
        found = {}
        for port, direction in self.ports:
            found.setdefault(port, []).append(("*P", port, "O" if direction == "I" else "I"))
        for name, cell, pins in self.instances:
            for pin, net in pins.items():
                found.setdefault(net, []).append(("*I", f"{name}:{pin}", self.pins_of(cell)[pin]))
        return found

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(port for port, _ in self.ports)});"]
        lines += [f"  {'input' if direction == 'I' else 'output'} {port};" for port, direction in self.ports]
        ports = {port for port, _ in self.ports}
        lines += [f"  wire {net};" for net in sorted(self.nets()) if net not in ports]
        for name, cell, pins in self.instances:
            buses = {}
            for pin, net in pins.items():
                base, _, bit = pin.partition("[")
                buses.setdefault(base, {})[int(bit.rstrip("]")) if bit else None] = net
            connections = []
            for base, bits in buses.items():
                if None in bits:
                    connections.append(f".{base}({bits[None]})")
                else:
                    connections.append(f".{base}({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})")
            lines.append(f"  {cell} {name} ({', '.join(connections)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, garbled=False):
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""',
                 '*PROGRAM "make_timing_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
                 "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{port} {direction}" for port, direction in self.ports]
        for net, connections in sorted(self.nets().items()):
            driver = [node for kind, node, direction in connections if direction == "O"]
            if not driver:
                continue
            if len(driver) != 1:
                raise SystemExit(f"{self.name}: net {net} has drivers {driver}")
            lines += ["", f"*D_NET {net} {0.002 * len(connections):.4f}", "*CONN"]
            lines += [f"{kind} {node} {direction}" for kind, node, direction in connections]
            lines.append("*CAP")
            lines += [f"{index} {node} 0.002" for index, (_, node, _) in enumerate(connections, 1)]
            lines.append("*RES")
            loads = [node for kind, node, direction in connections if direction == "I"]
            ohms = self.wire_ohms.get(net, 20.0)
            lines += [f"{index} {driver[0]} {node} {ohms:.1f}" for index, node in enumerate(loads, 1)]
            lines.append("*END")
            if garbled:
                lines.append("*D_NET this line is not SPEF")
                garbled = False
        return "\n".join(lines) + "\n"


# DESIGN
# A top with the real instance names: the intake's window-write flop drives
# the four slices' input flops through a chain of top-level buffers, and
# each slice's release flop feeds a top flop, so that paths cross every
# boundary both ways.
def partition(name, data_in, data_out, clock_gate=False):
    ports = [("clk", "I"), ("ring_clk", "I"), (data_in, "I"), (data_out, "O")] + ([("test_mode", "I")] if clock_gate else [])
    module = Module(name, ports)
    module.add("clock_buffer", "BUFx4_ASAP7_75t_R", {"A": "clk", "Y": "clock_leaf"})
    module.add("in_buffer", "BUFx2_ASAP7_75t_R", {"A": data_in, "Y": "in_d"})
    port_clock = "clock_leaf"
    if clock_gate:
        # The port flop behind a clock gate that test_mode opens.
        module.add("u_clock_gate", "ICGx1_ASAP7_75t_R", {"CLK": "clock_leaf", "ENA": "active_qn", "SE": "test_mode", "GCLK": "gated_clock"})
        port_clock = "gated_clock"
    module.add("u_port_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": port_clock, "D": "in_d", "QN": "port_qn"})
    module.add("out_buffer", "BUFx2_ASAP7_75t_R", {"A": "port_qn", "Y": data_out})
    module.add("u_bist_active_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_leaf", "D": "active_qn", "QN": "active_qn"})
    return module


def top(chain, slice0_clocked=True, clock_gate=False, late_release=0, late_wire_ohms=20.0, late_ring=None):
    ports = [("clk", "I"), ("ring_clk", "I"), ("rsv_in", "I"), ("l2w_out", "O")] + ([("test_mode", "I")] if clock_gate else [])
    ports += [("ring_in_data", "I")] if late_ring else []
    module = Module("oau", ports)
    test = {"test_mode": "test_mode"} if clock_gate else {}
    module.add("u_intake", "oau_intake", {"clk": "clk", "ring_clk": "ring_clk", "in_data": "rsv_in", "wr_data": "chain_0", **test})
    for index in range(chain):
        module.add(f"chain_buffer_{index}", "BUFx2_ASAP7_75t_R", {"A": f"chain_{index}", "Y": f"chain_{index + 1}"})
    for index in range(4):
        pins = {"clk": "clk", "ring_clk": "ring_clk", "wr_data": f"chain_{chain}", "rel_data": f"release_{index}", **test}
        if index == 0 and not slice0_clocked:
            pins["clk"] = "stray_clock"
        module.add(f"u_slice{index}", "oau_slice", pins)
    if not slice0_clocked:
        # The first slice's clock pin taken from a data input, which carries no clock.
        module.add("stray_buffer", "BUFx2_ASAP7_75t_R", {"A": "rsv_in", "Y": "stray_clock"})
    # The L2 port's register may take its clock through a chain of buffers,
    # which sets it late against the mean arrival.
    for index in range(late_release):
        module.add(f"late_buffer_{index}", "BUFx2_ASAP7_75t_R",
                   {"A": "clk" if index == 0 else f"late_clock_{index}", "Y": f"late_clock_{index + 1}"})
    release_clock = f"late_clock_{late_release}" if late_release else "clk"
    module.wire_ohms[release_clock] = late_wire_ohms
    module.add("u_release_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": release_clock, "D": "release_0", "QN": "release_qn"})
    module.add("out_buffer", "BUFx2_ASAP7_75t_R", {"A": "release_qn", "Y": "l2w_out"})
    for index in range(1, 4):
        module.add(f"u_lane{index}_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clk", "D": f"release_{index}", "QN": f"lane{index}_qn"})

    # The ring input's register may take ring_clk through a chain of buffers
    # and a resistive last wire, against three registers that take it
    # directly.
    if late_ring:
        buffers, ohms = late_ring
        for index in range(buffers):
            module.add(f"ring_buffer_{index}", "BUFx2_ASAP7_75t_R",
                       {"A": "ring_clk" if index == 0 else f"ring_clock_{index}", "Y": f"ring_clock_{index + 1}"})
        ring_clock = f"ring_clock_{buffers}" if buffers else "ring_clk"
        module.wire_ohms[ring_clock] = ohms
        module.add("u_ring_in_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": ring_clock, "D": "ring_in_data", "QN": "ring_in_qn"})
        for index in range(3):
            module.add(f"u_ring{index}_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": "ring_clk", "D": f"ring{index}_qn", "QN": f"ring{index}_qn"})
    return module


LEVELS = {}

# The shader input holds its data 100 ps past the edge, so that hold into a
# port register behind a clock gate is met.
FLAT_SDC = """create_clock -name clk -period {period} [get_ports clk]
create_clock -name ring_clk -period {ring_period} [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock 0 [get_ports rsv_in]
set_input_delay {*}$core_clock -min 100 [get_ports rsv_in]
set_output_delay {*}$core_clock 0 [get_ports l2w_out]
{ring_in}{test_mode}"""

RING_INPUT = """set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock 0 [get_ports ring_in_data]
"""


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# The limits of the case's top: one shader and one L2 port group, and a third
# group where asked for.
FLAT_LIMITS = """[[timing.clock]]
name = "clk"
period_ns = {period_ns}

[[timing.port]]
name = "rsv_*"

[[timing.port]]
name = "l2w_*"
{extra_group}"""


def flat_case(folder, chain=8, slice0_clocked=True, top_spef=True, garbled=False, pending="", clock_gate=False, period=200,
              late_release=0, late_wire_ohms=20.0, late_ring=None, ring_period=1000, extra_group=""):
    LEVELS["oau_slice"] = partition("oau_slice", "wr_data", "rel_data", clock_gate)
    LEVELS["oau_intake"] = partition("oau_intake", "in_data", "wr_data", clock_gate)
    design = top(chain, slice0_clocked, clock_gate, late_release, late_wire_ohms, late_ring)
    group = f'\n[[timing.port]]\nname = "{extra_group}"\n' if extra_group else ""
    write(f"{folder}/limits.toml", FLAT_LIMITS.replace("{period_ns}", str(period / 1000)).replace("{extra_group}", group))
    for level in ("oau_slice", "oau_intake"):
        write(f"{folder}/build/{level}/layout/6_final.v", LEVELS[level].verilog())
        write(f"{folder}/build/{level}/layout/6_final.spef", LEVELS[level].spef())
    write(f"{folder}/build/oau/layout/6_final.v", design.verilog())
    if top_spef:
        write(f"{folder}/build/oau/layout/6_final.spef", design.spef(garbled))
    test_mode = "set_case_analysis 1 [get_ports test_mode]\n" if clock_gate else ""
    sdc = FLAT_SDC.replace("{period}", str(period)).replace("{ring_period}", str(ring_period))
    sdc = sdc.replace("{ring_in}", RING_INPUT if late_ring else "").replace("{test_mode}", test_mode)
    write(f"{folder}/constraints/oau_func.sdc", sdc)
    shutil.copy(os.path.join(CONSTRAINTS, "memories.tcl"), f"{folder}/constraints/memories.tcl")
    write(f"{folder}/pending", pending)


# MACRO PATHS
# A slice whose register file takes its write data through a chain of
# buffers, so that the path into the macro keeps less than 30 ps. The
# derates may lose the lines that match a pattern, which must be there.
def macro_case(folder, chain=6, spef=True, drop=None):
    module = Module("oau_slice", [("clk", "I"), ("wr_data", "I"), ("rel_data", "O")])
    module.add("clock_buffer", "BUFx4_ASAP7_75t_R", {"A": "clk", "Y": "clock_leaf"})
    module.add("u_write_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_leaf", "D": "wr_data", "QN": "write_0"})
    for index in range(chain):
        module.add(f"chain_buffer_{index}", "BUFx2_ASAP7_75t_R", {"A": f"write_{index}", "Y": f"write_{index + 1}"})
    module.add("u_macro", "fakeregfile_128x64",
               {"rclk": "clock_leaf", "wclk": "clock_leaf", "wdata_in[0]": f"write_{chain}", "rdata_out[0]": "read_0"})
    module.add("u_read_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_leaf", "D": "read_0", "QN": "read_qn"})
    module.add("out_buffer", "BUFx2_ASAP7_75t_R", {"A": "read_qn", "Y": "rel_data"})
    write(f"{folder}/build/oau_slice/layout/6_final.v", module.verilog())
    if spef:
        write(f"{folder}/build/oau_slice/layout/6_final.spef", module.spef())
    write(f"{folder}/constraints/oau_slice_func.sdc", """create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 22 [all_clocks]
source [file join [file dirname [info script]] memories.tcl]
set_input_delay -clock clk 0 [get_ports wr_data]
set_output_delay -clock clk 0 [get_ports rel_data]
""")
    derates = open(os.path.join(CONSTRAINTS, "memories.tcl")).read().splitlines(keepends=True)
    if drop:
        kept = [line for line in derates if drop not in line]
        if len(kept) == len(derates):
            raise SystemExit(f"make_timing_cases: no line of memories.tcl holds {drop}")
        derates = kept
    write(f"{folder}/constraints/memories.tcl", "".join(derates))
    write(f"{folder}/pending", "")


# SLVT SHARE
def slvt_case(folder, garbled=False):
    module = Module("oau_slice", [("clk", "I"), ("wr_data", "I"), ("rel_data", "O")])
    module.add("u_q", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clk", "D": "wr_data", "QN": "q_0"})
    module.add("fast_0", "BUFx2_ASAP7_75t_SL", {"A": "q_0", "Y": "q_1"})
    module.add("fast_1", "BUFx2_ASAP7_75t_SL", {"A": "q_1", "Y": "q_2"})
    module.add("slow_0", "BUFx2_ASAP7_75t_R", {"A": "q_2", "Y": "rel_data"})
    text = module.verilog()
    if garbled:
        text = text.replace("endmodule", "  BUFx2_ASAP7_75t_R = broken;\nendmodule")
    write(f"{folder}/build/oau_slice/layout/6_final.v", text)
    write(f"{folder}/pending", "")


def main():
    parser = argparse.ArgumentParser(description="Write the bad inputs of the timing checks.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    flat_case(f"{args.out}/flat_negative")
    flat_case(f"{args.out}/flat_listed", pending="flat_timing  -565 ps on the case's short clock\n")
    flat_case(f"{args.out}/flat_missing_spef", top_spef=False)
    flat_case(f"{args.out}/flat_bad_spef", garbled=True)
    flat_case(f"{args.out}/flat_unclocked", slice0_clocked=False, period=1000)
    flat_case(f"{args.out}/flat_clock_gate", clock_gate=True, period=1000)
    flat_case(f"{args.out}/flat_fast_setup", period=100)
    flat_case(f"{args.out}/flat_slow_hold", period=1000, late_release=6)
    flat_case(f"{args.out}/skew_late", period=1000, late_release=6)

    # The last wire's resistance sets the L2 register 36 and 38 ps, and the
    # ring input's register 150 and 208 ps, from their clock's mean at the
    # slow corner, against windows of 37.0 and 200 ps.
    flat_case(f"{args.out}/skew_within_share", period=740.7, late_release=1, late_wire_ohms=24000)
    flat_case(f"{args.out}/skew_over_share", period=740.7, late_release=1, late_wire_ohms=25400)
    flat_case(f"{args.out}/skew_ring_within", period=740.7, ring_period=4000, late_ring=(4, 18100), extra_group="ring_in_*")
    flat_case(f"{args.out}/skew_ring_over", period=740.7, ring_period=4000, late_ring=(6, 8000), extra_group="ring_in_*")
    flat_case(f"{args.out}/skew_no_port", period=1000, extra_group="ring_in_*")
    macro_case(f"{args.out}/macro_low")
    macro_case(f"{args.out}/macro_missing_spef", spef=False)
    macro_case(f"{args.out}/macro_no_check_derate", chain=1, drop="-cell_check")
    macro_case(f"{args.out}/macro_no_hold_derate", chain=1, drop="-early -cell_check")
    slvt_case(f"{args.out}/slvt_over")
    slvt_case(f"{args.out}/slvt_unparsed", garbled=True)


if __name__ == "__main__":
    main()
