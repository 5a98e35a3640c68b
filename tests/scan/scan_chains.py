#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and compare their lengths with the stitching report."""

import argparse
import gzip
import re
import sys

PORT_IN = "scan_in"
PORT_OUT = "scan_out"
PORT_ENABLE = "scan_en"
CHAINS = 8

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
REPORT_LINE = re.compile(r"chain (\d+): (\d+) flops")
REPORT_LATCHES = re.compile(r"(\d+) lockup latches")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def net_name(text):
    return text.strip()


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate|dlyb)\w*$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\w+$", cell) is not None


def is_latch(pins):
    return "D" in pins and "Q" in pins and ("GATE_N" in pins or "GATE" in pins) and "CLK" not in pins


def is_clock_gate(pins):
    return "GCLK" in pins


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise SystemExit(f"{path}: not a flat netlist of one module")
    if re.search(r"\\[^\s]*;", text):
        raise SystemExit(f"{path}: an escaped name holds a semicolon")
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS or first.startswith("`"):
            continue
        if first == "assign":
            match = ASSIGN.match(statement)
            if match:
                aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins)
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.outputs(cell, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right

    @staticmethod
    def outputs(cell, pins):
        if "GCLK" in pins:
            return {"GCLK"}
        if cell.startswith("RM_"):
            return {pin for pin in pins if pin.endswith("DOUT")}
        return {pin for pin in pins if pin in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO")}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def nets_equal(self, first, second):
        return self.resolve(first) == self.resolve(second)

    def successors(self, net, port_out):
        """Chain elements reached from net through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if self.nets_equal(current, port_out):
                found.append(("port", port_out, parity))
            for other, target in self.alias.items():
                if target == current:
                    pending.append((other, parity))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if pin == "SCD":
                    found.append(("flop", name, parity))
                elif is_latch(pins) and pin == "D":
                    found.append(("latch", name, parity))
                elif is_buffer(cell) and pin == "A":
                    pending.append((pins.get("X", ""), parity))
                elif is_inverter(cell) and pin == "A":
                    pending.append((pins.get("Y", ""), parity ^ 1))
        return found

    def source_port(self, net):
        """Port reached backwards from net through buffers and inverters, and the inversion."""
        parity = 0
        for _ in range(64):
            net = self.resolve(net)
            if net == PORT_ENABLE:
                return net, parity
            if net not in self.driver:
                return None, parity
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if is_buffer(cell):
                net = pins.get("A", "")
            elif is_inverter(cell):
                net = pins.get("A", "")
                parity ^= 1
            else:
                return f"{cell} {name}", parity
        return None, parity


def trace_chain(netlist, chain, problems):
    port_in = f"{PORT_IN}[{chain}]"
    port_out = f"{PORT_OUT}[{chain}]"
    net = port_in
    flops = []
    parities = []
    latches = 0
    parity = 0
    for _ in range(200000):
        found = netlist.successors(net, port_out)
        if len(found) != 1:
            where = flops[-1] if flops else port_in
            if not found:
                problems.append(f"chain {chain}: nothing follows {where} (after {len(flops)} flops)")
            else:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
                problems.append(f"chain {chain}: {where} forks to {names}")
            return None
        kind, name, inversion = found[0]
        parity ^= inversion
        if kind == "port":
            return {"flops": flops, "parities": parities, "latches": latches, "parity": parity}
        cell, pins = netlist.instances[name]
        if kind == "flop":
            flops.append(name)
            parities.append(parity)
            net = pins.get("Q", "")
            if not net:
                problems.append(f"chain {chain}: {name} has no Q net")
                return None
        else:
            latches += 1
            net = pins.get("Q", "")
    problems.append(f"chain {chain}: no end after 200000 elements")
    return None


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = REPORT_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_report_latches(path):
    with open(path) as report:
        for line in report:
            match = REPORT_LATCHES.search(line)
            if match:
                return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="stitching report with 'chain N: M flops' lines")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    args = parser.parse_args()

    problems = []
    reported = read_report(args.report)
    if sorted(reported) != list(range(CHAINS)):
        problems.append(f"{args.report} gives lengths for chains {sorted(reported)}, not 0 to {CHAINS - 1}")

    netlist = Netlist(args.netlist)
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    print(f"netlist: {len(netlist.instances)} cells, {len(scan_flops)} scan flops")

    # CHAINS
    chained = {}
    parities = {}
    latches = 0
    print(f"{'chain':>5} {'report':>7} {'netlist':>8} {'latches':>8} {'inverted':>9}  last flop")
    for chain in range(CHAINS):
        result = trace_chain(netlist, chain, problems)
        expected = reported.get(chain)
        if result is None:
            print(f"{chain:>5} {expected if expected is not None else '-':>7} {'broken':>8}")
            parities[chain] = 0
            continue
        length = len(result["flops"])
        parities[chain] = result["parity"]
        latches += result["latches"]
        for name in result["flops"]:
            if name in chained:
                problems.append(f"{name} is on chains {chained[name]} and {chain}")
            chained[name] = chain
        last = result["flops"][-1] if result["flops"] else "-"
        print(f"{chain:>5} {expected if expected is not None else '-':>7} {length:>8} "
              f"{result['latches']:>8} {result['parity']:>9}  {last}")
        if expected is not None and expected != length:
            problems.append(f"chain {chain}: {length} flops in the netlist, {expected} in the report")

    reported_latches = read_report_latches(args.report)
    if reported_latches is not None and reported_latches != latches:
        problems.append(f"{latches} lockup latches on the chains, {reported_latches} in the report")

    missing = scan_flops - set(chained)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # TEST ENABLES
    # Every scan flop's SCE and every clock gate's SCE must follow scan_en without inversion.
    wrong = {}
    for name, (cell, pins) in netlist.instances.items():
        if "SCE" not in pins:
            continue
        source, parity = netlist.source_port(pins["SCE"])
        if source != PORT_ENABLE or parity:
            kind = "clock gate" if is_clock_gate(pins) else "scan flop"
            reason = f"{source or 'nothing'}{' inverted' if parity else ''}"
            wrong.setdefault((kind, reason), []).append(name)
    for (kind, reason), names in sorted(wrong.items()):
        problems.append(f"{len(names)} {kind} SCE pins follow {reason}, not {PORT_ENABLE}, such as {names[0]}")

    with open(args.plusargs, "w") as out:
        for chain in range(CHAINS):
            out.write(f"+length{chain}={reported.get(chain, 0)}\n")
            out.write(f"+inverted{chain}={parities[chain]}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"chains agree with the report: {sum(reported.values())} flops in {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
