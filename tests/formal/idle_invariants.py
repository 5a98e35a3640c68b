#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

source, target, register, run = sys.argv[1:5]
text = open(source).read()
miter = re.search(r"\nmodule \\miter\n(?:  attribute [^\n]*\n)*", text)
end = text.index("\nend\n", miter.end()) + 1
body = text[miter.end():end]

# VISIBLE NAME OF EVERY FLOP
# A flop with a reset or a power-up value drives its named net through a mux, so the name is taken from that mux.
cells = re.findall(r"  cell (\S+) (\S+)\n((?:    [^\n]*\n)*?)  end\n", body)
flops = []
mux_by_input = defaultdict(list)
for kind, name, pins_text in cells:
    pins = dict(re.findall(r"    connect \\(\w+) (.+)\n", pins_text))
    if kind in ("$_FF_", "$_DFF_P_"):
        flops.append(pins["Q"])
    elif kind == "$_MUX_":
        for pin in ("A", "B"):
            mux_by_input[pins[pin]].append(pins["Y"])

state = {"gold": {}, "gate": {}}
for q in flops:
    visible = q
    if not q.startswith("\\"):
        named = [y for y in mux_by_input[q] if y.startswith("\\")]
        if len(named) != 1:
            sys.exit(f"idle_invariants: flop {q} has {len(named)} named outputs")
        visible = named[0]
    match = re.match(r"\\(gold|gate)\.(.+)$", visible)
    if not match:
        continue
    copy, key = match.groups()
    if key in state[copy]:
        sys.exit(f"idle_invariants: {visible} names more than one flop")
    state[copy][key] = visible

one_sided = set(state["gold"]) ^ set(state["gate"])
if one_sided:
    sys.exit(f"idle_invariants: {len(one_sided)} flops in one copy only, first {sorted(one_sided)[0]}")
loose = sorted(key for key in state["gold"] if key.split(" [")[0] == register)
if not loose:
    sys.exit(f"idle_invariants: no flop {register}")
if f"\\gold.{run}" not in body:
    sys.exit(f"idle_invariants: no net {run}")
paired = sorted(key for key in state["gold"] if key not in loose)

# INVARIANTS
# Every flop but the register is equal in both copies. The register is equal
# while the unmutated copy's run flag is set and free otherwise.
wires = []
added = []

def wire(name, width=1):
    wires.append(f"  wire width {width} \\{name}\n")
    return f"\\{name}"

def cell(kind, name, parameters, pins):
    lines = "".join(f"    parameter \\{key} {value}\n" for key, value in parameters.items())
    lines += "".join(f"    connect \\{pin} {net}\n" for pin, net in pins.items())
    added.append(f"  cell {kind} $idle_invariants_{name}\n{lines}  end\n")

def binary(kind, name, a, b, width_a=1, width_b=1):
    y = wire(f"invariant_{name}")
    cell(kind, name, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width_a, "B_WIDTH": width_b, "Y_WIDTH": 1},
         {"A": a, "B": b, "Y": y})
    return y

def concat(copy, keys):
    return "{ " + " ".join(state[copy][key] for key in keys) + " }"

equal = binary("$eq", "equal", concat("gold", paired), concat("gate", paired), len(paired), len(paired))
same = binary("$eq", "same", concat("gold", loose), concat("gate", loose), len(loose), len(loose))
idle = wire("invariant_idle")
cell("$not", "idle", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": f"\\gold.{run}", "Y": idle})
held = binary("$and", "held", equal, binary("$or", "used", idle, same))

# ONE ASSERTION
# The invariants join the output equality in the one assertion, so each is proved and none is assumed.
asserts = re.findall(r"  cell \$assert (\S+)\n    connect \\A (\S+)\n", body)
if len(asserts) != 1:
    sys.exit(f"idle_invariants: {len(asserts)} assertions in the miter")
name, outputs_equal = asserts[0]
proved = binary("$and", "proved", outputs_equal, held)
body = body.replace(f"  cell $assert {name}\n    connect \\A {outputs_equal}\n",
                    f"  cell $assert {name}\n    connect \\A {proved}\n")

open(target, "w").write(text[:miter.end()] + "".join(wires) + body + "".join(added) + text[end:])
print(f"idle_invariants: {len(paired)} flop pairs equal, {len(loose)} bits of {register} equal while {run} is set")
