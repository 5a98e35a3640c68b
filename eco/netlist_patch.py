import argparse
import hashlib
from fnmatch import fnmatch
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256                      # 16,384 random vectors a net
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}   # SRAM data outputs; every other macro pin is an input
RARE = 128                        # a signature with fewer ones or zeros than this is not matched

# LIBERTY
def liberty_cells(path):
    """Pins, directions and output functions of each cell; sequential cells have none."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body_start = match.end()
        depth = 1
        k = body_start
        while depth:
            brace = text.find("{", k)
            close = text.find("}", k)
            if brace != -1 and brace < close:
                depth += 1
                k = brace + 1
            else:
                depth -= 1
                k = close + 1
        body = text[body_start:k]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest).group(1)
            end = rest.find("\n    }")
            function = re.search(r'function\s*:\s*"([^"]*)"', rest[:end if end > 0 else len(rest)])
            pins[pin.group(1)] = (direction, function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    if expression.strip() in ("0", "1"):
        constant = expression.strip()
        return lambda v: (ALL_ONES if constant == "1" else ZERO)
    return eval("lambda v: " + expression)


ALL_ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZERO = np.zeros(WORDS, dtype=np.uint64)


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|([A-Za-z_][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


class Netlist:
    def __init__(self, path):
        self.ports = {}                        # bit name -> direction
        self.instances = {}                    # instance -> (master, {pin: net})
        self.odb_names = {}                    # name -> name as the database writes it
        self.aliases = {}
        self.verilog_names = {}                # name -> name as Verilog writes it
        self.spans = {}                        # instance -> (start, end) of its statement in self.text
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.text = text
        tokens = []
        offsets = []
        for match in TOKEN.finditer(text):
            escaped, number, word, index, other = match.groups()
            offsets.append((match.start(), match.end()))
            if escaped is not None:
                tokens.append(("id", escaped, True))
            elif number is not None:
                tokens.append(("const", number, False))
            elif word is not None:
                tokens.append(("id", word, False))
            elif index is not None:
                tokens.append(("index", index.replace(" ", ""), False))
            else:
                tokens.append(("punct", other, False))
        position = 0

        def net_at(k):
            kind, value, escaped = tokens[k]
            if kind == "const":
                bit = value.split("'")[1][1:].replace("_", "")[-1]
                return ("1'b1" if bit == "1" else "1'b0"), k + 1
            name = value
            odb = value.replace("[", "\\[").replace("]", "\\]") if escaped else value
            verilog = f"\\{value} " if escaped else value
            k += 1
            if k < len(tokens) and tokens[k][0] == "index":
                name += tokens[k][1]
                odb += tokens[k][1]
                verilog += tokens[k][1]
                k += 1
            self.odb_names.setdefault(name, odb)
            self.verilog_names.setdefault(name, verilog)
            return name, k

        while position < len(tokens):
            kind, value, _ = tokens[position]
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                end = position + 1
                width = None
                if tokens[end][0] == "index":
                    bounds = tokens[end][1][1:-1].split(":")
                    width = (int(bounds[0]), int(bounds[-1]))
                    end += 1
                while tokens[end][1] != ";":
                    if tokens[end][0] == "id" and value != "wire":
                        base = tokens[end][1]
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{base}[{bit}]"] = value
                                self.odb_names.setdefault(f"{base}[{bit}]", f"{base}[{bit}]")
                        else:
                            self.ports[base] = value
                            self.odb_names.setdefault(base, base)
                    end += 1
                position = end + 1
            elif kind == "id" and value == "assign":
                left, k = net_at(position + 1)
                right, k = net_at(k + 1)
                self.aliases[left] = right
                position = k + 1
            elif kind == "id" and value in ("module", "endmodule"):
                if value == "module":
                    while tokens[position][1] != ";":
                        position += 1
                position += 1
            elif kind == "id" and position + 2 < len(tokens) and tokens[position + 1][0] == "id" \
                    and tokens[position + 2][1] == "(":
                master = value
                name = tokens[position + 1][1]
                odb = name.replace("[", "\\[").replace("]", "\\]") if tokens[position + 1][2] else name
                self.odb_names.setdefault(name, odb)
                k = position + 3
                pins = {}
                while tokens[k][1] != ")":
                    if tokens[k][1] == ",":
                        k += 1
                        continue
                    pin = tokens[k + 1][1]
                    if tokens[k + 3][1] == ")":
                        k += 4
                        continue
                    if tokens[k + 3][1] == "{":
                        # A bus in a concatenation, most significant bit first
                        bits = []
                        k += 4
                        while tokens[k][1] != "}":
                            if tokens[k][1] == ",":
                                k += 1
                                continue
                            net, k = net_at(k)
                            bits.append(net)
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                        k += 2
                        continue
                    net, k = net_at(k + 3)
                    pins[pin] = net
                    k += 1
                self.instances[name] = (master, pins)
                self.verilog_names.setdefault(name, f"\\{name} " if tokens[position + 1][2] else name)
                self.spans[name] = (offsets[position][0], offsets[k + 1][1])
                position = k + 2
            else:
                position += 1

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# SIMULATION
def variable_key(instance, pin):
    """Registers, latches and gates keep their name up to the mapping suffix."""
    return instance.split("$")[0] + "/" + pin


def random_words(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    rng = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    return rng.integers(0, 1 << 63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
        + rng.integers(0, 2, size=WORDS, dtype=np.uint64)


class Model:
    def __init__(self, netlist, cells, held, seed):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.variables = {}                    # key -> net
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if cell:
                    direction = cell["pins"][pin][0] if pin in cell["pins"] else "input"
                else:
                    direction = "output" if pin.split("[")[0] in MACRO_OUTPUTS else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("port", port))
        self.functions = {}
        self.held = held
        self.seed = seed

    def is_sequential(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = ALL_ONES if current == "1'b1" else ZERO
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = ZERO    # undriven reads 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                key = "port:" + pin
                self.values[current] = ZERO if pin in self.held else random_words(key, self.seed)
                self.variables[key] = current
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            if self.is_sequential(master):
                key = variable_key(instance, pin)
                self.values[current] = random_words(key, self.seed)
                self.variables[key] = current
                stack.pop()
                continue
            cell = self.cells[master]
            inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
            missing = [self.netlist.resolve(pins[p]) for p in inputs if p in pins
                       and self.netlist.resolve(pins[p]) not in self.values]
            if missing:
                if current in expanded:
                    raise SystemExit(f"combinational loop through {current}")
                expanded.add(current)
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(cell["pins"][pin][1])
                self.functions[(master, pin)] = function
            arguments = {p: self.values[self.netlist.resolve(pins[p])] if p in pins else ZERO for p in inputs}
            self.values[current] = np.asarray(function(arguments), dtype=np.uint64) & ALL_ONES
            stack.pop()
        return self.values[net]


def ones(words):
    return int(sum(bin(int(w)).count("1") for w in words))


def signature(words):
    return words.tobytes()


# RECTIFICATION
# A change that only gates existing logic with one signal is patched where the gating enters: each
# point is an old net X for which the new netlist holds a net equal to X AND the signal and the old
# netlist none. All such points are gated first, then each is dropped again where every sink still
# equals the new netlist without it. The patch is one AND gate for each point that stays, with all
# of the point's loads moved to its output. Sinks are compared by random simulation, as for the copy.
def rectify(old, new, old_model, new_model, cells, args):
    key = args.rectify
    if key not in old_model.variables:
        raise SystemExit(f"no register output {key} to rectify with")
    signal = old_model.variables[key]
    gate = old_model.values[signal]
    old_signatures = set()
    for words in old_model.values.values():
        old_signatures.add(signature(words))
        old_signatures.add(signature(~words))
    gated = defaultdict(list)
    for net, words in old_model.values.items():
        if net in ("1'b0", "1'b1") or net == signal:
            continue
        gated[signature(words & gate)].append(net)
    points = set()
    for net, words in new_model.values.items():
        if signature(words) in old_signatures or (words & ~gate).any():
            continue
        for candidate in gated.get(signature(words), []):
            if signature(old_model.values[candidate]) != signature(words):
                points.add(candidate)

    def sequential_names(netlist, model):
        return {name.split("$")[0]: name for name, (master, _) in netlist.instances.items()
                if model.is_sequential(master)}
    old_seq = sequential_names(old, old_model)
    new_seq = sequential_names(new, new_model)
    sinks = []
    for name_key, new_name in sorted(new_seq.items()):
        old_name = old_seq[name_key]
        for pin in sink_pins(new_model, new_name):
            target = signature(new_model.value(new.resolve(new.instances[new_name][1][pin])))
            sinks.append((old_name, pin, old.resolve(old.instances[old_name][1].get(pin, "1'b0")), target))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in old.ports and not any(fnmatch(port, p) for p in args.inserted):
            sinks.append(("port", port, old.resolve(port), signature(new_model.value(new.resolve(port)))))

    def fanout(nets):
        reached = set()
        work = list(nets)
        while work:
            net = work.pop()
            for instance, _ in old_model.loads.get(net, []):
                master, pins = old.instances[instance]
                if old_model.is_sequential(master):
                    continue
                for p, n in pins.items():
                    n = old.resolve(n)
                    if cells[master]["pins"][p][0] == "output" and n not in reached:
                        reached.add(n)
                        work.append(n)
        return reached

    def misses(chosen):
        trial = Model(old, cells, old_model.held, old_model.seed)
        trial.values = dict(old_model.values)
        for net in fanout(chosen) | set(chosen):
            trial.values.pop(net, None)
        for net in chosen:
            trial.values[net] = old_model.values[net] & gate
        return [(name, pin) for name, pin, net, target in sinks if signature(trial.value(net)) != target]

    points = sorted(points)
    print(f"rectify: {len(points)} candidate points gated by {key}")
    if not points or misses(points):
        print("rectify: no set of points makes every sink equal; the cones are copied")
        return None
    for point in list(points):
        if not misses([p for p in points if p != point]):
            points.remove(point)
    changed = []
    for name, pin, net, target in sinks:
        if signature(old_model.value(net)) != target:
            changed.append((name, pin, None, net, True))
    added, created_nets, rewired = [], [], []
    for k, point in enumerate(points, 1):
        if point in old.ports or old_model.driver.get(point, ("port",))[0] == "port":
            print(f"rectify: point {point} is a port; the cones are copied")
            return None
        out = f"{args.prefix}net{k}"
        created_nets.append(out)
        added.append((f"{args.prefix}cell{k}", "sg13g2_and2_1", {"A": point, "B": signal, "X": out}))
        for instance, pin in old_model.loads.get(point, []):
            rewired.append((instance, pin, point, out))
    print(f"rectify: {len(points)} points gated: {', '.join(points)}")
    return added, created_nets, rewired, changed


# PATCHED NETLIST
def write_verilog(old, cells, added, created_nets, rewired, removed, path):
    """The old netlist's text with the removed cells left out, the rewired cells written again, the new
    nets declared after the header and the new cells put in front of endmodule. Comments of the old text
    are not kept."""
    def name(net):
        return old.verilog_names.get(net, net)

    def statement(instance, master, pins):
        buses = defaultdict(dict)
        single = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match and (master not in cells or pin not in cells[master]["pins"]):
                buses[match.group(1)][int(match.group(2))] = net
            else:
                single[pin] = net
        lines = [f".{pin}({name(net)})" for pin, net in sorted(single.items())]
        for pin, bits in sorted(buses.items()):
            nets = [name(bits.get(bit, "1'b0")) for bit in range(max(bits), -1, -1)]
            lines.append(f".{pin}({{ {' , '.join(nets)} }})")
        return f"{master} {name(instance)} (\n    " + ",\n    ".join(lines) + "\n  );"

    rewires = defaultdict(dict)
    for instance, pin, old_net, target in rewired:
        rewires[instance][pin] = target
    edits = []
    for instance in removed:
        edits.append((*old.spans[instance], ""))
    for instance, pins in rewires.items():
        master, connections = old.instances[instance]
        connections = dict(connections)
        connections.update(pins)
        edits.append((*old.spans[instance], statement(instance, master, connections)))
    text = old.text
    parts = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            raise SystemExit("overlapping edits of the netlist text")
        parts.append(text[position:start])
        parts.append(replacement)
        position = end
    parts.append(text[position:])
    text = "".join(parts)
    # The new nets are declared after the module's header, before any use, and the new cells stand last.
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise SystemExit("the old netlist has no module header or no endmodule")
    declarations = "".join(f"\n  wire {net};" for net in created_nets)
    cells_text = "\n".join("  " + statement(instance, master, connections)
                           for instance, master, connections in added)
    text = (text[:header.end()] + declarations + text[header.end():end] + "  // ECO patch: new cells\n"
            + cells_text + "\n" + text[end:])
    with open(path, "w") as out:
        out.write("// Generated by eco/netlist_patch.py: the start netlist with the ECO's netlist patch.\n")
        out.write(text)


# SINKS
def sink_pins(model, instance):
    """Data pins of a sequential cell or macro; clock pins are left to the clock tree."""
    master, pins = model.netlist.instances[instance]
    cell = model.cells.get(master)
    if cell is None:
        return [p for p in pins if p not in ("CLK", "CLK_I", "A_CLK", "B_CLK")]
    result = []
    for pin, (direction, _) in cell["pins"].items():
        if direction == "input" and pin in pins and pin not in ("CLK", "SCE", "SCD"):
            result.append(pin)
    return result


def main():
    parser = argparse.ArgumentParser(description="functional netlist patch from a resynthesised netlist")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that layout rewired")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", help="sign-off [frozen] table with the removed cells as exceptions")
    parser.add_argument("--start", default="build/final/monazite_dem.def", help="[frozen] start layout")
    parser.add_argument("--verilog", help="the old netlist with the patch applied, as Verilog")
    parser.add_argument("--rectify", metavar="REGISTER/PIN",
                        help="first try a patch that gates old nets with this register's output (AND), "
                             "and copy cones only if no such patch makes every sink equal")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(liberty_cells(path))
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_model = Model(old, cells, set(args.hold), 1)
    new_model = Model(new, cells, set(args.hold), 1)

    # Sequential cells pair by name; each side's extra ones are reported and refused.
    def sequential_names(netlist, model):
        return {name.split("$")[0]: name for name, (master, _) in netlist.instances.items()
                if model.is_sequential(master)}
    old_seq = sequential_names(old, old_model)
    new_seq = sequential_names(new, new_model)
    extra_new = sorted(set(new_seq) - set(old_seq))
    if extra_new:
        raise SystemExit(f"new sequential cells are not handled: {extra_new[:10]}")

    # Every old net's signature, for matching
    for net in list(old_model.driver):
        old_model.value(net)
    by_signature = defaultdict(list)
    by_complement = defaultdict(list)
    for net, words in old_model.values.items():
        count = ones(words)
        if RARE <= count <= WORDS * 64 - RARE:
            by_signature[signature(words)].append(net)
            by_complement[signature(~words)].append(net)

    for net in list(new_model.driver):
        new_model.value(net)

    # Sinks whose function changed
    changed = []
    for key, new_name in sorted(new_seq.items()):
        old_name = old_seq[key]
        new_pins = new.instances[new_name][1]
        old_pins = old.instances[old_name][1]
        for pin in sink_pins(new_model, new_name):
            new_net = new.resolve(new_pins[pin])
            old_net = old.resolve(old_pins.get(pin, "1'b0"))
            differs = signature(new_model.value(new_net)) != signature(old_model.value(old_net))
            if differs:
                changed.append((old_name, pin, new_net, old_net, differs))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in old.ports and not any(fnmatch(port, p) for p in args.inserted):
            new_net = new.resolve(port)
            old_net = old.resolve(port)
            if signature(new_model.value(new_net)) != signature(old_model.value(old_net)):
                raise SystemExit(f"output port {port} changes; ports are not patched")

    rectified = rectify(old, new, old_model, new_model, cells, args) if args.rectify else None
    if rectified is not None:
        added, created_nets, rewired, changed = rectified
        removed = []
        dead_nets = set()
    else:
        # COPY
        # A new net maps to an old net of equal function, else its cell is copied. Nets that a copied
        # net reaches may differ where random vectors don't go (a flag under a five-ones count, say),
        # so they are copied too, with every sink they reach, until the set stops growing.
        sink_of = defaultdict(list)
        for key, instance in new_seq.items():
            for pin in sink_pins(new_model, instance):
                sink_of[new.resolve(new.instances[instance][1][pin])].append((key, pin))

        def reach(nets):
            reached = set()
            work = list(nets)
            while work:
                net = work.pop()
                if net in reached:
                    continue
                reached.add(net)
                for instance, pin in new_model.loads.get(net, []):
                    master = new.instances[instance][0]
                    if new_model.is_sequential(master):
                        continue
                    for p, n in new.instances[instance][1].items():
                        if cells[master]["pins"][p][0] == "output":
                            work.append(new.resolve(n))
            return reached

        # Old nets that a copy reads are picked by load, so that a net and its buffered copies share
        # the new loads.
        old_loads = defaultdict(int)
        for name, (master, pins) in old.instances.items():
            cell = cells.get(master)
            for p, n in pins.items():
                if cell and p in cell["pins"] and cell["pins"][p][0] == "input":
                    old_loads[old.resolve(n)] += 1

        tainted = set()
        while True:
            extra_loads = defaultdict(int)

            def delayed(net):
                driver = old_model.driver.get(net)
                return driver is not None and driver[0] != "port" and "dlygate" in old.instances[driver[0]][0]

            def pick(candidates):
                best = min(candidates, key=lambda n: (delayed(n), old_loads[n] + extra_loads[n], n))
                extra_loads[best] += 1
                return best

            added = []                              # (instance, master, {pin: net})
            created_nets = []
            mapped = {}
            counter = [0]

            def new_name(kind):
                counter[0] += 1
                return f"{args.prefix}{kind}{counter[0]}"

            def old_net_for(net):
                net = new.resolve(net)
                if net in mapped:
                    return mapped[net]
                if net in ("1'b0", "1'b1"):
                    return None
                driver = new_model.driver[net]
                if driver[0] == "port":
                    mapped[net] = old.resolve(driver[1])
                    return mapped[net]
                master = new.instances[driver[0]][0]
                if new_model.is_sequential(master):
                    key = variable_key(driver[0], driver[1])
                    if key not in old_model.variables:
                        raise SystemExit(f"no old net for {key}")
                    mapped[net] = old_model.variables[key]
                    return mapped[net]
                if net in tainted:
                    return None
                candidates = by_signature.get(signature(new_model.value(net)))
                if candidates:
                    mapped[net] = pick(candidates)
                    return mapped[net]
                candidates = by_complement.get(signature(new_model.value(net)))
                if candidates:
                    # Only the complement exists: an inverter is cheaper than copying the cone.
                    source = pick(candidates)
                    out = new_name("net")
                    created_nets.append(out)
                    added.append((new_name("cell"), "sg13g2_inv_1", {"A": source, "Y": out}))
                    mapped[net] = out
                    return out
                return None

            def constant(net):
                if net not in mapped:
                    out = new_name("net")
                    created_nets.append(out)
                    high = net == "1'b1"
                    added.append((new_name("tie"), "sg13g2_tiehi" if high else "sg13g2_tielo",
                                  {"L_HI" if high else "L_LO": out}))
                    mapped[net] = out
                return mapped[net]

            def copy(net):
                net = new.resolve(net)
                if net in ("1'b0", "1'b1"):
                    return constant(net)
                reuse = old_net_for(net)
                if reuse is not None:
                    return reuse
                stack = [net]
                while stack:
                    current = stack[-1]
                    if current in mapped or old_net_for(current) is not None:
                        stack.pop()
                        continue
                    instance, pin = new_model.driver[current]
                    master, pins = new.instances[instance]
                    inputs = {p: new.resolve(n) for p, n in pins.items() if cells[master]["pins"][p][0] == "input"}
                    pending = [n for n in inputs.values() if n not in ("1'b0", "1'b1") and n not in mapped
                               and old_net_for(n) is None]
                    if pending:
                        stack.extend(pending)
                        continue
                    connections = {p: constant(n) if n in ("1'b0", "1'b1") else mapped[n] for p, n in inputs.items()}
                    out = new_name("net")
                    created_nets.append(out)
                    connections[pin] = out
                    added.append((new_name("cell"), master, connections))
                    mapped[current] = out
                    stack.pop()
                return mapped[net]

            rewired = []
            for old_name, pin, new_net, old_net, differs in changed:
                target = copy(new_net)
                if target != old_net:
                    rewired.append((old_name, pin, old_net, target))
            copied = {net for net, target in mapped.items() if target.startswith(args.prefix)}
            grown = reach(copied) | tainted
            patched = {(old_name, pin) for old_name, pin, _, _, _ in changed}
            more = []
            for net in sorted(grown):
                for key, pin in sink_of.get(net, []):
                    old_name = old_seq[key]
                    if (old_name, pin) not in patched:
                        patched.add((old_name, pin))
                        more.append((old_name, pin, net, old.resolve(old.instances[old_name][1].get(pin, "1'b0")), False))
            if grown == tainted and not more:
                break
            tainted = grown
            changed.extend(more)

        # SWEEP
        # Old combinational cells left without loads are removed, repeatedly.
        loads = defaultdict(set)
        for name, (master, pins) in old.instances.items():
            cell = cells.get(master)
            for p, n in pins.items():
                if cell is None or p not in cell["pins"] or cell["pins"][p][0] == "input":
                    loads[old.resolve(n)].add((name, p))
        for old_name, pin, old_net, target in rewired:
            loads[old_net].discard((old_name, pin))
        for instance, master, connections in added:
            for p, n in connections.items():
                if cells[master]["pins"][p][0] == "input":
                    loads[n].add((instance, p))
        output_ports = {p for p, d in old.ports.items() if d == "output"}
        removed = []
        work = [n for _, _, n, _ in rewired]
        while work:
            net = work.pop()
            if loads[net] or net in output_ports:
                continue
            driver = old_model.driver.get(net)
            if not driver or driver[0] == "port":
                continue
            instance = driver[0]
            master, pins = old.instances[instance]
            if old_model.is_sequential(master) or instance in removed:
                continue
            outputs = [old.resolve(n) for p, n in pins.items() if cells[master]["pins"][p][0] == "output"]
            if any(loads[n] or n in output_ports for n in outputs):
                continue
            removed.append(instance)
            for p, n in pins.items():
                if cells[master]["pins"][p][0] == "input":
                    n = old.resolve(n)
                    loads[n].discard((instance, p))
                    work.append(n)

        # Nets of removed cells that nothing drives or loads any more are removed with them.
        dead_nets = set()
        for instance in removed:
            master, pins = old.instances[instance]
            for p, n in pins.items():
                n = old.resolve(n)
                if cells[master]["pins"][p][0] == "output" and not loads[n]:
                    dead_nets.add(n)

    # PATCH
    def odb(name):
        return old.odb_names.get(name, name)

    with open(args.out, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from the routed netlist and the resynthesised one.\n")
        out.write("set eco_nets {\n")
        for net in created_nets:
            out.write(f"    {net}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for instance, master, connections in added:
            pins = " ".join(f"{p} {{{odb(n)}}}" for p, n in sorted(connections.items()))
            out.write(f"    {{{instance} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for instance, pin, old_net, target in rewired:
            out.write(f"    {{{{{odb(instance)}}} {pin} {{{odb(old_net)}}} {{{odb(target)}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for instance in removed:
            out.write(f"    {{{odb(instance)}}}\n")
        out.write("}\n")
        out.write("set eco_dead_nets {\n")
        for net in sorted(dead_nets):
            out.write(f"    {{{odb(net)}}}\n")
        out.write("}\n")

    if args.verilog:
        write_verilog(old, cells, added, created_nets, rewired, removed, args.verilog)

    if args.frozen:
        with open(args.frozen, "w") as out:
            out.write("# Generated by eco/netlist_patch.py from the netlist patch; make eco-frozen writes it to signoff/.\n")
            out.write("[frozen]\n")
            out.write(f'start = "{args.start}"\n')
            out.write('keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]\n')
            if removed:
                out.write('reason = "the removed cells are the old cones of the changed registers, '
                          'which the patch replaced; no start cell moved"\n')
            else:
                out.write('reason = "the patch adds cells and removes none; no start cell moved"\n')
            out.write("except = [\n")
            for instance in sorted(removed):
                out.write(f'    "{instance}",\n')
            out.write("]\n")

    masters = defaultdict(int)
    for _, master, _ in added:
        masters[master] += 1
    with open(args.report, "w") as report:
        report.write(f"sinks changed      {len(changed)} ({sum(1 for c in changed if c[4])} by signature)\n")
        report.write(f"pins rewired       {len(rewired)}\n")
        report.write(f"cells added        {len(added)}\n")
        report.write(f"cells removed      {len(removed)}\n")
        report.write(f"nets added         {len(created_nets)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  added {master:24s} {count}\n")
        for old_name, pin, _, _, differs in changed:
            report.write(f"  sink {old_name}/{pin}{'' if differs else ' (cone)'}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
