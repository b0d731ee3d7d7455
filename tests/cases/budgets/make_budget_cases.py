#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "timing"))
import make_timing_cases as cases  # noqa: E402

# The partitions as their views see them: the slice's window writes reach its
# registers SETUP ps after its clock pin, its register inserted INSIDE ps
# behind the pin, so the partition's side of the pin is SETUP + INSIDE. The
# intake's outputs leave CLOCK_TO_PIN ps after its clock pin, so its side is
# CLOCK_TO_PIN less its INSIDE.
SLICE = {"inputs": {"wr_data": 100.0}, "outputs": {"rel_data": 120.0}, "inside": 50.0}
INTAKE = {"inputs": {"in_data": 80.0}, "outputs": {"wr_data": 300.0}, "inside": 60.0}

VIEW = """library ({level}_slow) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ({level}) {{
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : 1.0;
    }}
    pin (ring_clk) {{
      direction : input;
      clock : true;
      capacitance : 1.0;
    }}
{pins}  }}
}}
"""

INPUT_PIN = """    pin ({name}) {{
      direction : input;
      capacitance : 1.0;
      timing () {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {{ values ("{value}"); }}
        fall_constraint (scalar) {{ values ("{value}"); }}
      }}
    }}
"""

OUTPUT_PIN = """    pin ({name}) {{
      direction : output;
      timing () {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {{ values ("{value}"); }}
        cell_fall (scalar) {{ values ("{value}"); }}
        rise_transition (scalar) {{ values ("20"); }}
        fall_transition (scalar) {{ values ("20"); }}
      }}
    }}
"""

PARTITION_SDC = """create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
source [file join [file dirname [info script]] {level}_ports.tcl]
"""

TOP_SDC = """create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock 0 [get_ports rsv_in]
set_output_delay {*}$core_clock 0 [get_ports l2w_out]
"""


def ports_file(sections):
    lines = ["source /opt/signoff/sdc.tcl", "set core_clock [at_mean_arrival clk]"]
    for title, command, pattern, value in sections:
        lines += ["", f"# {title}", f"{command} {{*}}$core_clock -max {value} [get_ports {pattern}]",
                  f"{command} {{*}}$core_clock -min 0 [get_ports {pattern}]"]
    return "\n".join(lines) + "\n"


def view(level, figures):
    pins = "".join(INPUT_PIN.format(name=name, value=value) for name, value in figures["inputs"].items())
    pins += "".join(OUTPUT_PIN.format(name=name, value=value) for name, value in figures["outputs"].items())
    return VIEW.format(level=level, pins=pins)


# DESIGN
# The timing cases' top: the intake's window write drives the four slices
# through a chain of top-level buffers, and each slice's release feeds a top
# register. Each partition is a routed netlist of its own and a view.
def budget_case(folder, slice_write=490, slice_release=True, intake_insertion=True, stray_budget=False, pending=""):
    slice_design = cases.partition("oau_slice", "wr_data", "rel_data")
    intake_design = cases.partition("oau_intake", "in_data", "wr_data")
    cases.LEVELS["oau_slice"] = slice_design
    cases.LEVELS["oau_intake"] = intake_design
    top = cases.top(2)
    for level, design, figures in (("oau_slice", slice_design, SLICE), ("oau_intake", intake_design, INTAKE)):
        cases.write(f"{folder}/build/{level}/layout/6_final.v", design.verilog())
        cases.write(f"{folder}/build/{level}/layout/6_final.spef", design.spef())
        cases.write(f"{folder}/build/{level}/views/{level}_slow.lib", view(level, figures))
        if level == "oau_slice" or intake_insertion:
            cases.write(f"{folder}/build/{level}/views/{level}_slow.insertion.tcl",
                        f"dict set partition_insertion {level} slow {{clk {figures['inside']} ring_clk 20.0}}\n")
        cases.write(f"{folder}/constraints/{level}_func.sdc", PARTITION_SDC.format(level=level))
    cases.write(f"{folder}/build/oau/layout/6_final.v", top.verilog())
    cases.write(f"{folder}/build/oau/layout/6_final.spef", top.spef())
    cases.write(f"{folder}/constraints/oau_func.sdc", TOP_SDC)

    slice_sections = [("WINDOW WRITES", "set_input_delay", "wr_*", slice_write)]
    if slice_release:
        slice_sections.append(("RELEASE DATA", "set_output_delay", "rel_*", 150))
    if stray_budget:
        slice_sections.append(("READ COMMAND", "set_input_delay", "-quiet rd_*", 210))
    cases.write(f"{folder}/constraints/oau_slice_ports.tcl", ports_file(slice_sections))
    cases.write(f"{folder}/constraints/oau_intake_ports.tcl", ports_file([
        ("SHADER PORTS", "set_input_delay", "in_*", 400),
        ("WINDOW WRITES", "set_output_delay", "wr*", 290)]))
    cases.write(f"{folder}/pending", pending)


def main():
    parser = argparse.ArgumentParser(description="Write the bad inputs of the port budget check.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    budget_case(f"{args.out}/budget_pass")
    budget_case(f"{args.out}/budget_exceeded", slice_write=200)
    budget_case(f"{args.out}/budget_listed", slice_write=200,
                pending="port_budget/oau_slice/func/window_writes_inputs  the case's short budget\n")
    budget_case(f"{args.out}/budget_no_value", slice_release=False)
    budget_case(f"{args.out}/budget_no_view", intake_insertion=False)
    budget_case(f"{args.out}/budget_no_port", stray_budget=True)


if __name__ == "__main__":
    main()
