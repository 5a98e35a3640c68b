import argparse
import re
import sys
from collections import Counter, defaultdict

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($")
KINDS = ("cells", "logic", "flops", "clock_gates", "macros")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current.append((match.group(1), match.group(2).lstrip("\\").strip()))
    return modules


def kind_counts(cell):
    counts = Counter(cells=1)
    if cell.startswith("RM_"):
        counts["macros"] += 1
    elif re.match(r"sg13g2_s?lgcp_", cell):
        counts["clock_gates"] += 1
    elif re.match(r"sg13g2_s?df", cell):
        counts["flops"] += 1
    if not re.match(r"sg13g2_(buf_|tie)", cell):
        counts["logic"] += 1
    return counts


def rollup(modules, name, memo):
    if name in memo:
        return memo[name]
    total = Counter()
    for cell, _ in modules[name]:
        total += rollup(modules, cell, memo) if cell in modules else kind_counts(cell)
    memo[name] = total
    return total


def unit_name(instance):
    instance = re.sub(r"\[\d+\]", "", instance)
    return re.sub(r"\d+$", "", instance.split(".")[0] if instance.startswith("g_") else instance)


def main():
    parser = argparse.ArgumentParser(description="Cells and flops per unit of a hierarchical netlist.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--expect", type=int, help="total cell count that synthesis reported")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    memo = {}
    units = defaultdict(Counter)
    places = Counter()
    for cell, instance in modules[args.top]:
        if cell in modules:
            unit = unit_name(instance)
            places[unit] += 1
            units[unit] += rollup(modules, cell, memo)
        else:
            units["top"] += kind_counts(cell)
            places["top"] = 1
    total = sum(units.values(), Counter())
    if args.expect is not None and total["cells"] != args.expect:
        sys.exit(f"{total['cells']} cells counted in {args.netlist}, {args.expect} reported by synthesis")

    print("\t".join(("unit", "places") + KINDS))
    for unit in sorted(units, key=lambda name: -units[name]["cells"]):
        print("\t".join([unit, str(places[unit])] + [str(units[unit][kind]) for kind in KINDS]))
    print("\t".join(["total", "-"] + [str(total[kind]) for kind in KINDS]))


if __name__ == "__main__":
    main()
