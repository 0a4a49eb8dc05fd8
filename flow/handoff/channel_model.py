#!/usr/bin/env python3
"""Black box of the channel block: Verilog stub and early and late Liberty views."""
import sys

out = sys.argv[1]

# The lanes change between 1.1 and 3.9 ns after each forwarded clock edge, and
# the write echo up to 3.3 ns after clk_core. The forwarded clock itself leaves
# with no delay of its own, so the lane window holds at the channel's pins.
LANE = {"early": 1.1, "late": 3.9}
ECHO = {"early": 0.0, "late": 3.3}


def arc(related, kind, value, sense=None, indent="      "):
    text = f"{indent}timing() {{\n"
    text += f"{indent}  related_pin : \"{related}\";\n"
    text += f"{indent}  timing_type : {kind};\n"
    if sense:
        text += f"{indent}  timing_sense : {sense};\n"
    for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        value_here = value if table.startswith("cell") else 0.2
        text += f"{indent}  {table}(scalar) {{ values(\"{value_here:.3f}\"); }}\n"
    return text + f"{indent}}}\n"


def bus(name, width, arcs):
    text = f"    bus({name}) {{\n      bus_type : bus{width};\n      direction : output;\n"
    return text + "".join(arcs) + "    }\n"


def pin(name, direction, arcs=(), clock=False):
    text = f"    pin({name}) {{\n      direction : {direction};\n"
    if clock:
        text += "      clock : true;\n      capacitance : 0.005;\n"
    return text + "".join(arcs) + "    }\n"


for side in ("early", "late"):
    lines = [f"library (rwv_channel_{side}) {{\n",
             "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n",
             "  current_unit : \"1uA\";\n  capacitive_load_unit (1,pf);\n  pulling_resistance_unit : \"1kohm\";\n",
             "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n",
             "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n",
             "  slew_lower_threshold_pct_rise : 20;\n  slew_lower_threshold_pct_fall : 20;\n",
             "  slew_upper_threshold_pct_rise : 80;\n  slew_upper_threshold_pct_fall : 80;\n",
             "  nom_process : 1.0;\n  nom_voltage : 1.2;\n  nom_temperature : 25.0;\n"]
    for width in (3, 8, 16, 32):
        lines.append(f"  type (bus{width}) {{\n    base_type : array;\n    data_type : bit;\n"
                     f"    bit_width : {width};\n    bit_from : {width - 1};\n    bit_to : 0;\n    downto : true;\n  }}\n")
    lines.append("  cell (rwv_channel) {\n    area : 0;\n    dont_use : true;\n    dont_touch : true;\n")
    lines.append(pin("clk_core", "input", clock=True))
    for group in range(4):
        lines.append(pin(f"line_clk{group}", "input", clock=True))
        lines.append(pin(f"rck{group}", "output", [arc(f"line_clk{group}", "combinational", 0.0, "positive_unate")]))
    # Lanes of group g are tracks 8g to 8g+7 of the 32-bit buses. One bus
    # carries all four groups, so each bit names its own forwarded clock.
    for lane in ("rd_data", "rd_valid"):
        lines.append(f"    bus({lane}) {{\n      bus_type : bus32;\n      direction : output;\n")
        for track in range(32):
            group = track // 8
            lines.append(f"      pin({lane}[{track}]) {{\n")
            lines.append(arc(f"line_clk{group}", "rising_edge", LANE[side], indent="        "))
            lines.append(arc(f"line_clk{group}", "falling_edge", LANE[side], indent="        "))
            lines.append("      }\n")
        lines.append("    }\n")
    for group in range(4):
        echo = [arc("clk_core", "rising_edge", ECHO[side])]
        lines.append(bus(f"we{group}_data", 16, echo))
        lines.append(bus(f"we{group}_track", 3, echo))
        lines.append(pin(f"we{group}_valid", "output", echo))
    lines.append("  }\n}\n")
    with open(f"{out}/rwv_channel_{side}.lib", "w") as view:
        view.write("".join(lines))

ports = ["  input  wire clk_core"]
ports += [f"  input  wire line_clk{group}" for group in range(4)]
ports += [f"  output wire rck{group}" for group in range(4)]
ports += ["  output wire [31:0] rd_data", "  output wire [31:0] rd_valid"]
for group in range(4):
    ports += [f"  output wire [15:0] we{group}_data", f"  output wire [2:0] we{group}_track",
              f"  output wire we{group}_valid"]
with open(f"{out}/rwv_channel.v", "w") as stub:
    stub.write("(* blackbox *)\nmodule rwv_channel (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
