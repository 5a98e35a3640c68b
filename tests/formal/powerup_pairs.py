#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

source, target = sys.argv[1:3]
free = set(sys.argv[3:])
text = open(source).read()
miter = re.search(r"\nmodule \\miter\n(?:  attribute [^\n]*\n)*", text)
end = text.index("\nend\n", miter.end()) + 1

# DECLARED INITS
initialized = set()
for match in re.finditer(r"attribute \\init \S+\n(?:  attribute [^\n]*\n)*  wire (?:\S+ )*?(\S+)\n",
                         text[miter.end():end]):
    initialized.add(match.group(1))

# STATE BITS WITHOUT INIT
cell_pattern = re.compile(r"  cell (\$_FF_|\$_DFF_P_) (\S+)\n((?:    connect [^\n]*\n)+)  end\n")
copies = {"gold": defaultdict(list), "gate": defaultdict(list)}
for cell in cell_pattern.finditer(text, miter.end(), end):
    q = re.search(r"    connect \\Q (.+)\n", cell.group(3)).group(1)
    if q.split(" [")[0] in initialized:
        continue
    named = re.match(r"\\(gold|gate)\.(.+)$", q)
    if named:
        copies[named.group(1)][named.group(2)].append((cell, q))

# A register whose reset the mutant lost is a plain flop in that copy alone, and it starts at a value of its own.
own = {key for key in set(copies["gate"]) - set(copies["gold"]) if key.split(" [")[0] in free}
one_sided = (set(copies["gold"]) ^ set(copies["gate"])) - own
if one_sided:
    sys.exit(f"powerup_pairs: {len(one_sided)} state names in one copy only, first {sorted(one_sided)[0]}")
shared = [key for key in copies["gold"] if len(copies["gold"][key]) > 1 or len(copies["gate"][key]) > 1]
if shared:
    sys.exit(f"powerup_pairs: {len(shared)} state names on more than one flop, first {shared[0]}")
keys = sorted(copies["gold"])
own = sorted(own)

# SHARED VALUE IN THE FIRST STEP
# Both copies read one free input in the first step and their own flop after it.
wires = ["  wire \\powerup_first\n"]
added = ["  cell $initstate $powerup_initstate\n    connect \\Y \\powerup_first\n  end\n"]
replace = {}
for index, key in enumerate(keys):
    wires.append(f"  wire \\powerup_{index}\n")
    for copy in ("gold", "gate"):
        cell, q = copies[copy][key][0]
        raw = f"$powerup_{copy}_{index}"
        wires.append(f"  wire {raw}\n")
        replace[cell.start()] = (cell.end(), cell.group(0).replace(f"    connect \\Q {q}\n", f"    connect \\Q {raw}\n"))
        added.append(f"  cell $_MUX_ $powerup_mux_{copy}_{index}\n    connect \\A {raw}\n"
                     f"    connect \\B \\powerup_{index}\n    connect \\S \\powerup_first\n"
                     f"    connect \\Y {q}\n  end\n")

for index, key in enumerate(own):
    cell, q = copies["gate"][key][0]
    raw = f"$powerup_own_{index}"
    wires.append(f"  wire \\powerup_own_{index}\n  wire {raw}\n")
    replace[cell.start()] = (cell.end(), cell.group(0).replace(f"    connect \\Q {q}\n", f"    connect \\Q {raw}\n"))
    added.append(f"  cell $_MUX_ $powerup_mux_own_{index}\n    connect \\A {raw}\n"
                 f"    connect \\B \\powerup_own_{index}\n    connect \\S \\powerup_first\n"
                 f"    connect \\Y {q}\n  end\n")

out = [text[:miter.end()], "".join(wires)]
position = miter.end()
for start in sorted(replace):
    stop, cell_text = replace[start]
    out.append(text[position:start])
    out.append(cell_text)
    position = stop
out.append(text[position:end])
out.append("".join(added))
out.append(text[end:])
open(target, "w").write("".join(out))
print(f"powerup_pairs: {len(keys)} state bits share their power-up value, {len(own)} in the mutant alone start free")
