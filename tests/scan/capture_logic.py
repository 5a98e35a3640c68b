import itertools
import re

import scan_chains

X = 2
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
CAPTURE_PORTS = {"scan_mode": 1, "scan_en": 0, "rst_n": 1, "hresetn": 1}
CLOCK_PORTS = ("clk", "hclk")
SRAM_OUTPUT = "A_DOUT"


class LogicError(Exception):
    pass


# LIBERTY FUNCTIONS

def read_functions(path):
    """Boolean function of every output pin of the library's combinational cells."""
    functions = {}
    cell = pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    cells = {}
    for cell, outputs in functions.items():
        parsed = {pin: parse_function(text) for pin, text in outputs.items()}
        names = set().union(*(names_in(tree) for tree in parsed.values()))
        if names & {"IQ", "IQN", "int_GATE", "CLK"}:
            continue
        cells[cell] = parsed
    return cells


def parse_function(text):
    tokens = re.findall(r"\w+|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = negated()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, negated())
        return node

    def negated():
        token = take()
        if token == "!":
            node = ("not", negated())
        elif token == "(":
            node = either()
            if take() != ")":
                raise LogicError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"\w+$", token):
            node = ("name", token)
        else:
            raise LogicError(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise LogicError(f"cannot read function {text}")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


def python_text(tree):
    kind = tree[0]
    if kind == "name":
        return f"v_{tree[1]}"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


class CellType:
    """One output of a cell: a bit-parallel function and a three-valued table."""

    def __init__(self, tree):
        self.inputs = sorted(names_in(tree))
        arguments = ", ".join(f"v_{name}" for name in self.inputs)
        self.function = eval(f"lambda {arguments}{', ' if arguments else ''}mask: {python_text(tree)}")
        count = len(self.inputs)
        self.truth = [self.function(*[(row >> index) & 1 for index in range(count)], 1) for row in range(1 << count)]
        self.table = []
        for values in itertools.product((0, 1, X), repeat=count):
            unknown = [index for index in range(count) if values[index] == X]
            base = sum(1 << index for index in range(count) if values[index] == 1)
            seen = set()
            for fill in range(1 << len(unknown)):
                row = base
                for bit, index in enumerate(unknown):
                    if (fill >> bit) & 1:
                        row |= 1 << index
                seen.add(self.truth[row])
            self.table.append(seen.pop() if len(seen) == 1 else X)

    def index(self, values):
        # The table follows itertools.product, in which the last input runs fastest.
        code = 0
        for value in values:
            code = code * 3 + value
        return code


# NETLIST IN CAPTURE MODE

def bus_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [scan_chains.net_name(part) for part in text.strip("{} ").split(",")]
    return [text]


class CaptureLogic:
    """The flops, clock gates and gates of a flat netlist as they stand at the capture edge."""

    def __init__(self, netlist, cells, srams, inputs):
        self.netlist = netlist
        self.ids = {}
        self.names = []
        types = {}

        def net(name):
            name = netlist.resolve(name)
            if name not in self.ids:
                self.ids[name] = len(self.names)
                self.names.append(name)
            return self.ids[name]

        # VARIABLES
        self.flops = {}
        self.gates = {}
        for name, (cell, pins) in netlist.instances.items():
            if scan_chains.is_clock_gate(pins):
                self.gates[name] = pins
            elif "CLK" in pins and "D" in pins:
                self.flops[name] = pins
        self.flop_q = {name: net(pins["Q"]) for name, pins in self.flops.items()}
        self.flop_d = {name: net(pins["D"]) for name, pins in self.flops.items()}
        self.sram_bits = {}
        for name, width in srams:
            nets = bus_nets(netlist.instances[name][1].get(SRAM_OUTPUT, ""))
            if len(nets) != width:
                raise LogicError(f"{name}: {len(nets)} output nets, {width} expected")
            self.sram_bits[name] = [net(nets[width - 1 - bit]) for bit in range(width)]

        # GATES
        self.nodes = []
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            if name in self.flops or name in self.gates or cell.startswith("RM_"):
                continue
            if cell not in cells:
                if scan_chains.is_latch(pins):
                    raise LogicError(f"latch {name} outside a clock gate")
                raise LogicError(f"cell {cell} of {name} has no function in the library")
            for pin, tree in cells[cell].items():
                if pin not in pins:
                    continue
                key = (cell, pin)
                if key not in types:
                    types[key] = CellType(tree)
                kind = types[key]
                missing = [name for name in kind.inputs if name not in pins]
                if missing:
                    raise LogicError(f"{name} leaves input {missing[0]} of {cell} open")
                output = net(pins[pin])
                if output in self.driver:
                    raise LogicError(f"net {self.names[output]} has two drivers")
                self.driver[output] = len(self.nodes)
                self.nodes.append((kind, [net(pins[input_pin]) for input_pin in kind.inputs], output, name))

        self.inputs = [net(name) for name in inputs]
        self.variables = set(self.flop_q.values()) | set(self.inputs)
        for bits in self.sram_bits.values():
            self.variables.update(bits)
        for net_id in self.variables:
            if net_id in self.driver:
                raise LogicError(f"variable {self.names[net_id]} is driven by a gate")

        # CLOCK PATHS
        self.gate_enable = {name: net(pins["GATE"]) for name, pins in self.gates.items()}
        self.gate_test = {name: net(pins["SCE"]) for name, pins in self.gates.items()}
        self.flop_path = {name: self.clock_path(pins["CLK"], name) for name, pins in self.flops.items()}
        self.flop_reset = {name: net(pins["RESET_B"]) for name, pins in self.flops.items() if "RESET_B" in pins}
        self.order()
        self.fanout = [[] for _ in self.names]
        for index, (_, inputs, _, _) in enumerate(self.nodes):
            for input_id in set(inputs):
                self.fanout[input_id].append(index)

    def check_capture_mode(self, base):
        """The model takes every reset as released and every test enable as low at the capture edge."""
        for name, net_id in sorted(self.flop_reset.items()):
            if base[net_id] != 1:
                raise LogicError(f"the reset of {name} is not held released in capture mode")
        for name, net_id in sorted(self.gate_test.items()):
            if base[net_id] != 0:
                raise LogicError(f"the test enable of {name} is not held low in capture mode")

    def clock_path(self, clock, owner):
        """Clock gates from the clock port to a clock pin, root first."""
        path = []
        net_name = clock
        for _ in range(64):
            net_name = self.netlist.resolve(net_name)
            if net_name in CLOCK_PORTS:
                return tuple(reversed(path))
            driver = self.netlist.driver.get(net_name)
            if driver is None:
                raise LogicError(f"the clock of {owner} comes from no port")
            name, _ = driver
            cell, pins = self.netlist.instances[name]
            if scan_chains.is_clock_gate(pins):
                path.append(name)
                net_name = pins["CLK"]
            elif scan_chains.is_buffer(cell):
                net_name = pins["A"]
            else:
                raise LogicError(f"the clock of {owner} passes {cell} {name}")
        raise LogicError(f"the clock of {owner} does not end")

    def order(self):
        waiting = [0] * len(self.nodes)
        users = {}
        for index, (_, inputs, _, _) in enumerate(self.nodes):
            for input_id in set(inputs):
                if input_id in self.driver:
                    waiting[index] += 1
                    users.setdefault(input_id, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for user in users.get(self.nodes[index][2], ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.nodes):
            stuck = next(index for index, count in enumerate(waiting) if count)
            raise LogicError(f"combinational loop through {self.nodes[stuck][3]}")
        self.sequence = ordered

    # BIT-PARALLEL SIMULATION

    def simulate(self, given, mask):
        """Net values over many patterns at once, one bit a pattern."""
        values = [0] * len(self.names)
        for name, value in list(CONSTANTS.items()) + list(CAPTURE_PORTS.items()):
            if name in self.ids:
                values[self.ids[name]] = mask if value else 0
        for net_id, value in given.items():
            values[net_id] = value
        for index in self.sequence:
            kind, inputs, output, _ = self.nodes[index]
            values[output] = kind.function(*[values[input_id] for input_id in inputs], mask)
        return values

    def clocked(self, values, mask):
        """Patterns in which the capture edge reaches each flop."""
        result = {}
        for name, path in self.flop_path.items():
            bits = mask
            for gate in path:
                bits &= values[self.gate_enable[gate]]
            result[name] = bits
        return result

    # THREE-VALUED STATE

    def base_state(self, fixed=None):
        """Every variable unknown, the capture-mode ports and the ties set."""
        values = [X] * len(self.names)
        for name, value in CONSTANTS.items():
            if name in self.ids:
                values[self.ids[name]] = value
        for name, value in (CAPTURE_PORTS if fixed is None else fixed).items():
            if name in self.ids:
                values[self.ids[name]] = value
        for index in self.sequence:
            kind, inputs, output, _ = self.nodes[index]
            values[output] = kind.table[kind.index([values[input_id] for input_id in inputs])]
        return values

    def controllability(self, base):
        """SCOAP-like costs of setting each net to 0 and to 1, and whether any variable reaches it."""
        large = 1 << 30
        cost = [[large, large] for _ in self.names]
        reach = [False] * len(self.names)
        for net_id in self.variables:
            cost[net_id] = [1, 1]
            reach[net_id] = True
        for net_id, value in enumerate(base):
            if value != X:
                cost[net_id] = [0 if value == 0 else large, 0 if value == 1 else large]
        for index in self.sequence:
            kind, inputs, output, _ = self.nodes[index]
            reach[output] = any(reach[input_id] for input_id in inputs) and base[output] == X
            if base[output] != X:
                continue
            best = [large, large]
            count = len(inputs)
            for row, out in enumerate(kind.truth):
                total = 1
                for bit in range(count):
                    total += cost[inputs[bit]][(row >> bit) & 1]
                if total < best[out]:
                    best[out] = total
            cost[output] = [min(best[0], large), min(best[1], large)]
        return cost, reach


class Search:
    """PODEM over the capture-mode logic: find variable values that set a list of nets."""

    def __init__(self, logic, base, cost, reach):
        self.logic = logic
        self.base = base
        self.values = list(base)
        self.cost = cost
        self.reach = reach
        self.trail = []
        self.dead_end = False

    def reset(self):
        self.values = list(self.base)
        self.trail = []

    def assign(self, net_id, value):
        values = self.values
        nodes = self.logic.nodes
        fanout = self.logic.fanout
        self.trail.append((net_id, values[net_id]))
        values[net_id] = value
        pending = [net_id]
        while pending:
            current = pending.pop()
            for index in fanout[current]:
                kind, inputs, output, _ = nodes[index]
                if values[output] != X:
                    continue
                code = 0
                for input_id in inputs:
                    code = code * 3 + values[input_id]
                new = kind.table[code]
                if new != X:
                    self.trail.append((output, X))
                    values[output] = new
                    pending.append(output)

    def undo(self, mark):
        values = self.values
        trail = self.trail
        while len(trail) > mark:
            net_id, old = trail.pop()
            values[net_id] = old

    def backtrace(self, net_id, value):
        values = self.values
        logic = self.logic
        for _ in range(100000):
            if net_id in logic.variables:
                return net_id, value
            index = logic.driver.get(net_id)
            if index is None or not self.reach[net_id]:
                return None
            kind, inputs, _, _ = logic.nodes[index]
            open_inputs = [position for position, input_id in enumerate(inputs)
                           if values[input_id] == X and self.reach[input_id]]
            if not open_inputs:
                return None
            current = [values[input_id] for input_id in inputs]

            # A single input that sets the output on its own is taken, the cheapest first.
            choice = None
            for position in open_inputs:
                for bit in (0, 1):
                    trial = list(current)
                    trial[position] = bit
                    if kind.table[kind.index(trial)] == value:
                        price = self.cost[inputs[position]][bit]
                        if choice is None or price < choice[2]:
                            choice = (position, bit, price)
            if choice is None:
                # Otherwise the cheapest full completion is chosen, and its costliest input is set first.
                best = None
                for fill in range(1 << len(open_inputs)):
                    trial = list(current)
                    for bit, position in enumerate(open_inputs):
                        trial[position] = (fill >> bit) & 1
                    if kind.table[kind.index(trial)] != value:
                        continue
                    price = sum(self.cost[inputs[position]][trial[position]] for position in open_inputs)
                    if best is None or price < best[0]:
                        best = (price, trial)
                if best is None:
                    return None
                trial = best[1]
                position = max(open_inputs, key=lambda where: self.cost[inputs[where]][trial[where]])
                choice = (position, trial[position], 0)
            net_id, value = inputs[choice[0]], choice[1]
        return None

    def solve(self, objectives, limit):
        """True with the objectives met and kept, False if no values can meet them, None if the search gave up."""
        values = self.values
        start = len(self.trail)
        decisions = []
        backtracks = 0
        dead_end = False
        while True:
            conflict = False
            pick = None
            for net_id, value in objectives:
                current = values[net_id]
                if current == X:
                    if pick is None:
                        pick = (net_id, value)
                elif current != value:
                    conflict = True
                    break
            if not conflict and pick is None:
                return True
            if not conflict:
                found = self.backtrace(*pick)
                if found is not None:
                    mark = len(self.trail)
                    decisions.append((found[0], found[1], mark, False))
                    self.assign(*found)
                    continue
                dead_end = True
            while decisions:
                variable, value, mark, flipped = decisions.pop()
                self.undo(mark)
                if not flipped:
                    backtracks += 1
                    if backtracks > limit:
                        self.undo(start)
                        return None
                    decisions.append((variable, 1 - value, mark, True))
                    self.assign(variable, 1 - value)
                    break
            else:
                self.undo(start)
                return None if dead_end else False


# TARGETED PATTERNS

PRIMARY_BACKTRACKS = 2000
SECONDARY_BACKTRACKS = 4


def change_objectives(logic, flop, value):
    """Every gate on the flop's clock path open, the flop loaded with value and its D at the other value."""
    return ([(logic.gate_enable[gate], 1) for gate in logic.flop_path[flop]]
            + [(logic.flop_q[flop], value), (logic.flop_d[flop], 1 - value)])


def changes(logic, values, pattern, flops, mask=1):
    clocked = logic.clocked(values, mask)
    return {flop for flop in flops if clocked[flop] & (values[logic.flop_d[flop]] ^ pattern[logic.flop_q[flop]])}


def targeted_patterns(logic, search, targets, generator):
    """Loaded states in which each target flop takes a changed value, and the targets left without one.

    Each pattern starts from the first target still open and then takes as many others as a short search can
    add without undoing what is set. Variables left unknown are filled from the generator."""
    patterns = []
    missed = {}
    remaining = list(targets)
    variables = sorted(logic.variables)
    while remaining:
        search.reset()
        planned = []
        while remaining and not planned:
            flop = remaining.pop(0)
            first = generator.getrandbits(1)
            outcomes = []
            for value in (first, 1 - first):
                outcomes.append(search.solve(change_objectives(logic, flop, value), PRIMARY_BACKTRACKS))
                if outcomes[-1]:
                    planned.append(flop)
                    break
            else:
                missed[flop] = None if None in outcomes else False
        if not planned:
            break

        # SECONDARY TARGETS
        values = search.values
        left = []
        for flop in remaining:
            if any(values[logic.gate_enable[gate]] == 0 for gate in logic.flop_path[flop]):
                left.append(flop)
                continue
            loaded = values[logic.flop_q[flop]]
            data = values[logic.flop_d[flop]]
            if loaded != X:
                choices = (loaded,) if data != loaded else ()
            else:
                choices = (1 - data,) if data != X else (0, 1)
            if any(search.solve(change_objectives(logic, flop, value), SECONDARY_BACKTRACKS) for value in choices):
                planned.append(flop)
            else:
                left.append(flop)

        # FILL AND CHECK
        pattern = {variable: values[variable] if values[variable] != X else generator.getrandbits(1)
                   for variable in variables}
        simulated = logic.simulate(pattern, 1)
        changed = changes(logic, simulated, pattern, planned + left)
        unmet = [flop for flop in planned if flop not in changed]
        if unmet:
            raise LogicError(f"a targeted pattern leaves {unmet[0]} unchanged")
        patterns.append(pattern)
        remaining = [flop for flop in left if flop not in changed]
    return patterns, missed


# CAUSES

def port_holders(logic, net_id):
    """Capture-mode ports that, set free, let a net held at 0 move."""
    holders = []
    for port in CAPTURE_PORTS:
        fixed = {name: value for name, value in CAPTURE_PORTS.items() if name != port}
        if logic.base_state(fixed)[net_id] != 0:
            holders.append(port)
    return holders


def cause(logic, base, search, flop, outcome):
    """Why no loaded state changes a flop at the capture edge: a short name and the gates or ports concerned."""
    for gate in logic.flop_path[flop]:
        if base[logic.gate_enable[gate]] == 0:
            holders = port_holders(logic, logic.gate_enable[gate])
            return "gate_held", f"{gate} by {'+'.join(holders) if holders else 'constants'}"
    gates = logic.flop_path[flop]
    search.reset()
    opened = search.solve([(logic.gate_enable[gate], 1) for gate in gates], PRIMARY_BACKTRACKS)
    search.reset()
    if opened is False:
        return "gate_never_opens", "+".join(gates)
    if opened is None or outcome is None:
        return "search_gave_up", "+".join(gates) if gates else "free clock"
    follows = True
    for value in (0, 1):
        mark = len(search.trail)
        search.assign(logic.flop_q[flop], value)
        follows &= search.values[logic.flop_d[flop]] == value
        search.undo(mark)
    if follows:
        return "d_follows_q", "D is Q in capture mode"
    return "d_equals_q_when_clocked", "+".join(gates) if gates else "free clock"
