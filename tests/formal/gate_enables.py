#!/usr/bin/env python3
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()

# CLOCK GATES
gates = {}
for match in re.finditer(r"  cell \\sg13g2_slgcp_1 (\S+)\n((?:    connect [^\n]*\n)+)  end\n", text):
    pins = dict(re.findall(r"    connect \\(\w+) (.+)\n", match.group(2)))
    gates[pins["GCLK"]] = pins
text = re.sub(r"(?:  attribute [^\n]*\n)*  cell \\sg13g2_slgcp_1 \S+\n(?:    connect [^\n]*\n)+  end\n", "", text)
text = re.sub(r"(?:attribute [^\n]*\n)*module \\sg13g2_slgcp_1\n.*?\nend\n", "", text, flags=re.S)

added_wires = []
added_cells = []

def fresh(prefix):
    name = f"$gate_enables_{prefix}_{len(added_wires)}"
    added_wires.append(f"  wire {name}\n")
    return name

def cell(kind, pins):
    name = fresh("cell")
    added_wires.pop()
    body = "".join(f"    connect \\{pin} {net}\n" for pin, net in pins.items())
    added_cells.append(f"  cell {kind} {name}\n{body}  end\n")

# A gate behind another gate passes the edge only when both enables were set at it.
def root(clock):
    if clock not in gates:
        return clock, None
    pins = gates[clock]
    enable = fresh("enable")
    cell("$_OR_", {"A": pins["GATE"], "B": pins["SCE"], "Y": enable})
    parent, outer = root(pins["CLK"])
    if outer is None:
        return parent, enable
    both = fresh("enable")
    cell("$_AND_", {"A": outer, "B": enable, "Y": both})
    return parent, both

moved = 0
def rewrite(match):
    global moved
    kind, name, body = match.group(1), match.group(2), match.group(3)
    clock = re.search(r"    connect \\CLK (.+)\n", body).group(1)
    parent, enable = root(clock)
    if enable is None:
        return match.group(0)
    moved += 1
    body = body.replace(f"    connect \\CLK {clock}\n", f"    connect \\CLK {parent}\n")
    old = re.search(r"    connect \\EN (.+)\n", body)
    if old:
        if "parameter \\EN_POLARITY 0" in body:
            body = body.replace("parameter \\EN_POLARITY 0", "parameter \\EN_POLARITY 1")
            inverted = fresh("enable")
            cell("$_NOT_", {"A": old.group(1), "Y": inverted})
            term = inverted
        else:
            term = old.group(1)
        both = fresh("enable")
        cell("$_AND_", {"A": term, "B": enable, "Y": both})
        body = body.replace(old.group(0), f"    connect \\EN {both}\n")
        return f"  cell {kind} {name}\n{body}  end\n"
    kind = {"$dff": "$dffe", "$aldff": "$aldffe", "$adff": "$adffe", "$dffsr": "$dffsre"}[kind]
    body = body.replace("    parameter \\CLK_POLARITY", "    parameter \\EN_POLARITY 1\n    parameter \\CLK_POLARITY", 1)
    body += f"    connect \\EN {enable}\n"
    return f"  cell {kind} {name}\n{body}  end\n"

text = re.sub(r"  cell (\$(?:dff|dffe|aldff|aldffe|adff|adffe|dffsr|dffsre)) (\S+)\n((?:    [^\n]*\n)+?)  end\n", rewrite, text)

header = re.search(r"\nmodule " + re.escape("\\" + top) + r"\n(?:  attribute [^\n]*\n)*", text)
text = text[:header.end()] + "".join(added_wires) + text[header.end():]
tail = text.index("\nend\n", header.end()) + 1
text = text[:tail] + "".join(added_cells) + text[tail:]
open(target, "w").write(text)

left = [net for net in re.findall(r"    connect \\CLK (.+)\n", text) if net != "\\clk"]
if left:
    sys.exit(f"gate_enables: {len(left)} clock pins still on a gated clock, first {left[0]}")
print(f"gate_enables: {len(gates)} clock gates, {moved} flops moved to the root clock")
