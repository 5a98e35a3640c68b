#!/usr/bin/env python3
import json
import sys

ports_file, target, unit, root, reset = sys.argv[1:6]
gated = [name for name in sys.argv[6].split(",") if name]
parameters = [item.split("=", 1) for item in sys.argv[7:]]

module = json.load(open(ports_file))["modules"][unit]
ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
for name in [root, reset] + gated:
    if ports.get(name, ("", 0))[0] != "input":
        sys.exit(f"unit_harness: {unit} has no input {name}")

# HARNESS PORTS
# Clock and reset come first, the gated clocks' enables after the free inputs.
header = ["    input  logic clk", f"    input  logic {reset}"]
connections = [f"        .{root} (clk)", f"        .{reset} ({reset} & (reset_count == 2'd2))"]
body = []
for name, (direction, width) in ports.items():
    if name in (root, reset):
        continue
    if name == "test_enable":
        connections.append("        .test_enable (1'b0)")
        continue
    if name in gated:
        body.append(f"    logic {name}_gclk;\n\n"
                    f"    monazite_clock_gate u_{name}_gate (\n"
                    f"        .clk        (clk),\n"
                    f"        .enable     ({name}_enable),\n"
                    f"        .test_enable(1'b0),\n"
                    f"        .gclk       ({name}_gclk)\n"
                    f"    );\n")
        connections.append(f"        .{name} ({name}_gclk)")
        continue
    vector = f"[{width - 1}:0] " if width > 1 else ""
    kind = "input " if direction == "input" else "output"
    header.append(f"    {kind} logic {vector}{name}")
    connections.append(f"        .{name} ({name})")
header += [f"    input  logic {name}_enable" for name in gated]

overrides = ""
if parameters:
    overrides = " #(\n" + ",\n".join(f"        .{name} ({value})" for name, value in parameters) + "\n    )"

with open(target, "w") as harness:
    harness.write(f"module {unit}_harness (\n" + ",\n".join(header) + "\n);\n")
    harness.write("    // Reset is held for the first two cycles, and the input is free after them.\n"
                  "    logic [1:0] reset_count = 2'd0;\n\n"
                  "    always_ff @(posedge clk)\n"
                  "        if (reset_count != 2'd2)\n"
                  "            reset_count <= reset_count + 2'd1;\n\n")
    harness.write("".join(line + "\n" for line in body))
    harness.write(f"    {unit}{overrides} u_unit (\n" + ",\n".join(connections) + "\n    );\nendmodule\n")
print(f"unit_harness: {unit}, {len(ports)} ports, clock {root}, {len(gated)} gated clocks, "
      f"{len(parameters)} parameters")
