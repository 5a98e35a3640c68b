#!/usr/bin/env python3
"""Compares the logic cones of chosen registers in two gate-level netlists of the block.

A cone is every combinational cell between a register's data pin and the registers, macros and
ports that feed it. For each register whose name matches the pattern, the report gives the cone's
cells in the first netlist (the reference, usually the netlist after scan stitching) and in the
second (usually the final netlist), and sorts the second's cells into those kept with their cell,
those resized (same instance, other cell), and those added (instances the first has not); the
first's cells that the second has lost are counted too. It exits 1 when no register matches or a
cell of either netlist is missing from the libraries, so a wrong pattern or library fails.

    netlist_cones.py --lib SLOW.lib [--lib ...] --first A.v --second B.v --register REGEX [--top T]
"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(ff|latch|statetable)\b")


def read_liberty(paths):
    """Returns {cell: (output pins, sequential, data pins)} from the libraries."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400]
                if re.search(r"direction\s*:\s*\"?output", head):
                    outputs.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                head = body[bus.end():bus.end() + 400]
                if re.search(r"direction\s*:\s*\"?output", head):
                    outputs.add(bus.group(1))
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)) or \
                bool(re.search(r"\bclock_gating_integrated_cell\b", body)) or "memory" in body[:2000]
            cells[name] = (outputs, sequential)
    return cells


INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg", "supply0", "supply1"}


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path, top, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"netlist_cones: no module {top} in {path}")
    body = module.group(1)
    instances = {}
    driver = {}
    missing = set()
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in KEYWORDS:
            continue
        if master not in cells:
            missing.add(master)
            continue
        outputs, sequential = cells[master]
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = [n.replace(" ", "") for n in nets_of(net)]
        instances[name] = (master, connections, sequential)
        for pin, nets in connections.items():
            if pin in outputs:
                for net in nets:
                    driver[net] = name
    for assign in re.finditer(r"^\s*assign\s+(\S+(?:\s*\])?)\s*=\s*(\S+(?:\s*\])?)\s*;", body, re.M):
        left, right = (part.replace(" ", "") for part in assign.groups())
        driver.setdefault(left, ("assign", right))
    if missing:
        sys.exit(f"netlist_cones: {path} holds cells that no library has: {', '.join(sorted(missing))}")
    return instances, driver


def cone(instances, driver, start_nets, cells):
    seen = set()
    stack = list(start_nets)
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        source = driver.get(net)
        if source is None:
            continue
        if isinstance(source, tuple):
            stack.append(source[1])
            continue
        if source in seen:
            continue
        master, connections, sequential = instances[source]
        if sequential:
            continue
        seen.add(source)
        outputs = cells[master][0]
        for pin, nets in connections.items():
            if pin not in outputs:
                stack.extend(nets)
    return seen


def data_nets(instances, pattern):
    """Data pins of the registers whose instance name matches: D, and the scan flop's D."""
    found = {}
    for name, (master, connections, sequential) in instances.items():
        if sequential and pattern.search(name) and "D" in connections:
            found[name] = connections["D"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--register", required=True, help="regular expression on register instance names")
    parser.add_argument("--top", default="monazite_dem")
    args = parser.parse_args()
    cells = read_liberty(args.lib)
    first, first_driver = read_netlist(args.first, args.top, cells)
    second, second_driver = read_netlist(args.second, args.top, cells)
    pattern = re.compile(args.register)
    registers_first = data_nets(first, pattern)
    registers_second = data_nets(second, pattern)
    if not registers_second:
        sys.exit(f"netlist_cones: no register of {args.second} matches {args.register}")
    print("register\tcells_first\tcells_second\tkept\tresized\tadded\tlost\tadded_cells")
    totals = collections.Counter()
    added_kinds = collections.Counter()
    for name in sorted(registers_second):
        cone_second = cone(second, second_driver, registers_second[name], cells)
        first_name = name if name in registers_first else None
        if first_name is None:
            print(f"{name}\t-\t{len(cone_second)}\t-\t-\t-\t-\tno such register in the first netlist")
            totals["unmatched"] += 1
            continue
        cone_first = cone(first, first_driver, registers_first[first_name], cells)
        kept = [c for c in cone_second if c in cone_first and first[c][0] == second[c][0]]
        resized = [c for c in cone_second if c in cone_first and first[c][0] != second[c][0]]
        added = [c for c in cone_second if c not in first]
        moved = [c for c in cone_second if c in first and c not in cone_first]
        lost = [c for c in cone_first if c not in cone_second]
        kinds = collections.Counter(second[c][0] for c in added)
        added_kinds.update(kinds)
        totals.update(registers=1, first=len(cone_first), second=len(cone_second), kept=len(kept),
                      resized=len(resized), added=len(added), lost=len(lost), moved=len(moved))
        summary = ", ".join(f"{n} {k}" for k, n in kinds.most_common(4))
        print(f"{name}\t{len(cone_first)}\t{len(cone_second)}\t{len(kept)}\t{len(resized)}\t{len(added)}\t"
              f"{len(lost)}\t{summary}")
    print(f"# registers {totals['registers']}, unmatched {totals['unmatched']}; cone cells summed over registers: "
          f"first {totals['first']}, second {totals['second']}, kept {totals['kept']}, resized {totals['resized']}, "
          f"added {totals['added']}, lost {totals['lost']}, from elsewhere {totals['moved']}")
    print("# added cells by cell: " + ", ".join(f"{k} {n}" for k, n in added_kinds.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
