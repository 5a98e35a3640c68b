#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

source, target, inverted_key = sys.argv[1:4]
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
            sys.exit(f"retry_invariants: flop {q} has {len(named)} named outputs")
        visible = named[0]
    match = re.match(r"\\(gold|gate)\.(.+)$", visible)
    if not match:
        continue
    copy, key = match.groups()
    if key in state[copy]:
        sys.exit(f"retry_invariants: {visible} names more than one flop")
    state[copy][key] = visible

one_sided = set(state["gold"]) ^ set(state["gate"])
if one_sided:
    sys.exit(f"retry_invariants: {len(one_sided)} flops in one copy only, first {sorted(one_sided)[0]}")
if inverted_key not in state["gold"]:
    sys.exit(f"retry_invariants: no flop {inverted_key}")
paired = sorted(key for key in state["gold"] if key != inverted_key)

# INVARIANTS
# Every flop but decoder 5's previous level is equal in both copies. That
# one is inverted while the retry stream runs past the start position,
# because the level at the start position was loaded inverted.
wires = []
added = []

def wire(name, width=1):
    wires.append(f"  wire width {width} \\{name}\n")
    return f"\\{name}"

def cell(kind, name, parameters, pins):
    lines = "".join(f"    parameter \\{key} {value}\n" for key, value in parameters.items())
    lines += "".join(f"    connect \\{pin} {net}\n" for pin, net in pins.items())
    added.append(f"  cell {kind} $retry_invariants_{name}\n{lines}  end\n")

def binary(kind, name, a, b, width_a=1, width_b=1):
    y = wire(f"invariant_{name}")
    cell(kind, name, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width_a, "B_WIDTH": width_b, "Y_WIDTH": 1},
         {"A": a, "B": b, "Y": y})
    return y

def concat(copy):
    return "{ " + " ".join(state[copy][key] for key in paired) + " }"

equal = binary("$eq", "equal", concat("gold"), concat("gate"), len(paired), len(paired))
run = binary("$eq", "run", "\\gold.u_frame.u_retry_stream.run_q", "\\gold.u_frame.retry_run_q")
beyond = binary("$gt", "beyond", "\\gold.u_frame.retry_position", "\\gold.u_frame.retry_start_q", 8, 8)
loaded = binary("$and", "loaded", "\\gold.u_frame.u_retry_stream.run_q", beyond)
inverted = binary("$xor", "inverted", state["gold"][inverted_key], state["gate"][inverted_key])
waiting = wire("invariant_waiting")
cell("$not", "waiting", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": loaded, "Y": waiting})
previous = binary("$or", "previous", waiting, inverted)
held = binary("$and", "held", binary("$and", "equal_run", equal, run), previous)

# ONE ASSERTION
# The invariants join the output equality in the one assertion, so each is proved and none is assumed.
asserts = re.findall(r"  cell \$assert (\S+)\n    connect \\A (\S+)\n", body)
if len(asserts) != 1:
    sys.exit(f"retry_invariants: {len(asserts)} assertions in the miter")
name, outputs_equal = asserts[0]
proved = binary("$and", "proved", outputs_equal, held)
body = body.replace(f"  cell $assert {name}\n    connect \\A {outputs_equal}\n",
                    f"  cell $assert {name}\n    connect \\A {proved}\n")

open(target, "w").write(text[:miter.end()] + "".join(wires) + body + "".join(added) + text[end:])
print(f"retry_invariants: {len(paired)} flop pairs equal, {inverted_key} inverted once the pass has loaded")
