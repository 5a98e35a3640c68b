#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

# CLASS RULES
# A path's start and end points are written kind:cell:pin, kind being port, macro or cell. The rules are tried in
# this order and the first whose patterns both match gives the class. An empty pattern matches anything.
# A register's start point is its output pin, so a read starts at the SRAM's read data. Combinational cells of
# the flat netlist carry no unit in their names, so only the two points decide.
LANE = r"g_lane\[\d+\]\.u_lane\."
SLOT_ENABLES = (r":(u_regs\.cfg_set_q\[5[6-9]\]|u_sched\.turn_valid_q\[|u_clk_ctrl\.enable_"
                r"|u_lane_ctrl\.valid_q\[|u_gain\.valid_q\[)")
SURVIVOR_PINS = r":u_smem\d\.(write_data_q|address_q|mem_enable_q|write_enable_q|read_enable_q)\b"

CLASS_RULES = [
    # class                   start                  end
    ("SRAM reads",             r"^macro:",            ""),
    ("SRAM writes",            "",                    r"^macro:"),
    ("ports",                  r"^port:",             ""),
    ("ports",                  "",                    r"^port:"),
    ("slot and gate enables",  "",                    r"^cell:sg13g2_s?lgcp_\d+:.*/GATE$"),
    ("slot and gate enables",  SLOT_ENABLES,          ""),
    ("gain broadcast",         r":u_gain\.",          LANE + r"s3_gain_[pf]_q\["),
    ("lane S1",                "",                    rf":({LANE}(g_level\.)?s1_|u_lane_ctrl\.(s1_|valid_q\[0\]))"),
    ("lane S2",                "",                    rf":({LANE}(g_level\.)?s2_|u_lane_ctrl\.(s2_|valid_q\[1\]))"),
    ("lane S3",                "",                    rf":({LANE}(g_level\.)?s3_|u_lane_ctrl\.(s3_|valid_q\[2\]))"),
    ("lane S4",                "",                    rf":({LANE}((g_level\.)?s4_|sw_entry)|u_lane_ctrl\.(sw_|valid_q\[3\]))"),
    ("survivor write bus",     "",                    SURVIVOR_PINS),
    ("gain covariance",        "",                    r":u_gain\."),
    ("rest",                   "",                    r"^cell:[^:]*:(?!(g_lane\[|u_lane_ctrl\.|u_gain\.))"),
]

RULE_TEXT = [
    "SRAM reads: start at an SRAM (at its read data, which its clock pin launches)",
    "SRAM writes: end at an SRAM input pin",
    "ports: start or end at a top port",
    "slot and gate enables: end at the GATE pin of a clock gate, or start at a slot-enable register "
    "(u_regs.cfg_set_q[59:56], u_sched.turn_valid_q, u_clk_ctrl.enable_*, u_lane_ctrl.valid_q, u_gain.valid_q)",
    "gain broadcast: start in u_gain, end at a lane's s3_gain_p_q or s3_gain_f_q",
    "lane S1 to S4: end at a lane's stage register sN_* (S4 also sw_entry), or at u_lane_ctrl's sN_*, sw_* "
    "or valid_q[N-1]",
    "survivor write bus: end at a pin register of u_smem0..3 (write data, address, enables)",
    "gain covariance: end anywhere else in u_gain (the covariance recursion)",
    "rest: end at a register outside the lanes, u_lane_ctrl and u_gain",
]

CLASSES = list(dict.fromkeys(name for name, _, _ in CLASS_RULES))

FIELDS = {"fact": 3, "end": 8, "path": 9, "stage": 9, "hold": 8, "sram": 8, "end_of_dump": 1}

# The dump rounds every time to six decimals of a nanosecond, so two readings of one slack may differ by one step.
SAME = 1.5e-6


class Unmade(Exception):
    pass


def read_dump(path):
    if not os.path.isfile(path):
        raise Unmade(f"input: {path} is missing")
    facts = collections.defaultdict(list)
    rows = collections.defaultdict(list)
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if complete or FIELDS.get(words[0]) != len(words):
                raise Unmade(f"input: {path}:{number}: unreadable line: {line.strip()}")
            if words[0] == "fact":
                facts[words[1]].append(words[2])
            elif words[0] == "end_of_dump":
                complete = True
            else:
                rows[words[0]].append(words[1:])
    if not complete:
        raise Unmade(f"input: {path} ends before the end of the dump")
    return facts, rows


def fact(facts, name, kind=str):
    if len(facts.get(name, [])) != 1:
        raise Unmade(f"input: the dump holds {len(facts.get(name, []))} values of {name}")
    try:
        return kind(facts[name][0])
    except ValueError:
        raise Unmade(f"input: {name} is {facts[name][0]!r}")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unmade(f"input: {what} is {text!r}")


def summary(facts):
    return (f"Period {fact(facts, 'period_ns', float):.3f} ns, setup uncertainty "
            f"{fact(facts, 'setup_uncertainty_ns', float):.4f} ns, {fact(facts, 'corner')} corner "
            f"({fact(facts, 'cell_view')}), func mode.\n"
            f"Inputs: DEF {fact(facts, 'def')}, netlist {fact(facts, 'netlist')}, parasitics {fact(facts, 'spef')}, "
            f"constraints {fact(facts, 'sdc')}.\n")


def point(kind, cell, pin):
    return f"{kind}:{cell}:{pin}"


def classify(start, end, rules):
    for name, start_pattern, end_pattern in rules:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def table(header, rows, right):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]

    def line(row):
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()
    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


# SETUP
def setup(args, rules):
    facts, rows = read_dump(args.dump)
    if fact(facts, "corner") != "slow":
        raise Unmade(f"input: {args.dump} is of the {fact(facts, 'corner')} corner, not the slow one")
    wns = fact(facts, "wns_ns", float)
    tns = fact(facts, "tns_ns", float)
    violations = fact(facts, "violations", int)
    margin = fact(facts, "margin_ns", float)

    ends = []
    problems = []
    for slack, start_kind, start_cell, start, end_kind, end_cell, end in rows["end"]:
        value = number(slack, f"the slack of {end}")
        name = classify(point(start_kind, start_cell, start), point(end_kind, end_cell, end), rules)
        if name is None:
            problems.append(f"{end} (from {start})")
        ends.append((value, name, start, end))
    if problems:
        raise Unmade(f"class: no class for {len(problems)} of {len(ends)} endpoints, such as {problems[0]}")

    failing = [end for end in ends if end[0] < 0]
    total = sum(end[0] for end in failing)
    tolerance = 1e-6 * (len(failing) + 1)
    if len(failing) != violations or abs(total - tns) > tolerance:
        raise Unmade(f"totals: the classes hold {len(failing)} failing endpoints and {total:.6f} ns, "
                     f"the session {violations} and {tns:.6f} ns")
    if (wns < margin) != bool(ends):
        raise Unmade(f"totals: the session's WNS is {wns:.6f} ns, and the dump holds {len(ends)} endpoints below "
                     f"{margin:.3f} ns")
    if ends and abs(min(end[0] for end in ends) - wns) > SAME:
        raise Unmade(f"totals: the worst endpoint has {min(end[0] for end in ends):.6f} ns, the session's WNS is "
                     f"{wns:.6f} ns")

    lines = ["Setup path classes, slow corner", "", summary(facts),
             "Failing endpoints (slack below 0) by class. The total equals the session's own count and TNS.", ""]
    body = []
    for name in CLASSES:
        members = [end[0] for end in failing if end[1] == name]
        body.append([name, len(members), f"{sum(members):.3f}", f"{min(members):.3f}" if members else "-"])
    body.append(["total", len(failing), f"{total:.3f}", f"{min(end[0] for end in failing):.3f}" if failing else "-"])
    body.append(["session", violations, f"{tns:.3f}", f"{wns:.3f}"])
    lines += table(["class", "endpoints", "TNS ns", "WNS ns"], body, {1, 2, 3})
    lines += ["", f"Endpoints with slack below +{margin:.3f} ns by class.", ""]
    body = []
    for name in CLASSES:
        members = [end[0] for end in ends if end[1] == name]
        if members:
            body.append([name, len(members), f"{min(members):.3f}"])
    body.append(["total", len(ends), f"{min(end[0] for end in ends):.3f}" if ends else "-"])
    lines += table(["class", "endpoints", "worst ns"], body, {1, 2})
    lines += ["", "Class rules, first match wins:", ""]
    lines += [f"{index}. {text}" for index, text in enumerate(RULE_TEXT, 1)]
    worst, failing_paths = worst_paths(facts, rows, rules, wns)
    write(os.path.join(args.out, "setup_classes.rpt"), lines)
    write(os.path.join(args.out, "worst_paths.rpt"), worst)
    print(f"setup_classes.rpt: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {violations} failing endpoints at "
          f"{fact(facts, 'period_ns', float):.3f} ns")
    print(f"worst_paths.rpt: {len(rows['path'])} paths, {failing_paths} failing")


def delay(text):
    return text if text == "-" else f"{float(text):.3f}"


def worst_paths(facts, rows, rules, wns):
    paths = rows["path"]
    if not paths:
        raise Unmade("worst paths: the dump holds no path")
    stages = collections.defaultdict(list)
    for rank, index, name, cell, fanout, cell_delay, wire, distance in rows["stage"]:
        stages[rank].append((int(index), name, cell, fanout, cell_delay, wire, distance))

    overview = []
    slacks = []
    details = []
    for number_text, slack, start_kind, start_cell, start, end_kind, end_cell, end in paths:
        value = number(slack, f"the slack of path {number_text}")
        points = sorted(stages.get(number_text, []))
        if len(points) < 2 or [entry[0] for entry in points] != list(range(len(points))):
            raise Unmade(f"worst paths: path {number_text} to {end} has no complete list of stages")
        name = classify(point(start_kind, start_cell, start), point(end_kind, end_cell, end), rules)
        if name is None:
            raise Unmade(f"class: no class for path {number_text}, {start} -> {end}")
        cells = sum(number(entry[4], "a cell delay") for entry in points if entry[4] != "-")
        wires = sum(number(entry[5], "a wire delay") for entry in points if entry[5] != "-")
        apart = sum(number(entry[6], "a distance") for entry in points if entry[6] != "-")
        depth = len(points) - 2
        slacks.append(value)
        overview.append([number_text, f"{value:.3f}", name, depth, f"{cells:.3f}", f"{wires:.3f}", f"{apart:.0f}",
                         f"{start} -> {end}"])
        details += ["", f"{number_text}. slack {value:.3f} ns, {name}: {start} -> {end}", ""]
        details += table(["stage", "instance", "cell", "fanout", "cell ns", "wire ns", "um"],
                         [[index, name, cell, fanout, delay(cell_delay), delay(wire), distance]
                          for index, name, cell, fanout, cell_delay, wire, distance in points], {0, 3, 4, 5, 6})
        details.append(f"cells {cells:.3f} ns, wires {wires:.3f} ns, logic depth {depth}, distance {apart:.1f} um")
    if abs(number(paths[0][1], "the worst slack") - wns) > SAME:
        raise Unmade(f"worst paths: the first path has {paths[0][1]} ns, the session's WNS is {wns:.6f} ns")

    failing = sum(1 for value in slacks if value < 0)
    lines = ["Worst setup paths, slow corner", "", summary(facts),
             f"The worst path to each of the {len(paths)} worst endpoints, {failing} of them failing. Cell delay "
             f"is from the input pin (for the launch, the clock pin) to the output pin, wire delay from the driver "
             f"to the pin, and distance the Manhattan distance between the two pins as placed. Logic depth counts "
             f"the cells between start and end.", ""]
    lines += table(["path", "slack ns", "class", "depth", "cells ns", "wires ns", "um", "start -> end"],
                   overview, {0, 1, 3, 4, 5, 6})
    return lines + details, failing


# HOLD
def hold(args):
    facts, rows = read_dump(args.dump)
    if fact(facts, "corner") != "fast":
        raise Unmade(f"input: {args.dump} is of the {fact(facts, 'corner')} corner, not the fast one")
    wns = fact(facts, "hold_wns_ns", float)
    tns = fact(facts, "hold_tns_ns", float)
    violations = fact(facts, "hold_violations", int)
    if not rows["hold"]:
        raise Unmade("hold: the dump holds no hold path")
    if abs(number(rows["hold"][0][0], "the worst hold slack") - wns) > SAME:
        raise Unmade(f"hold: the first endpoint has {rows['hold'][0][0]} ns, the session's worst is {wns:.6f} ns")

    lines = ["Hold, fast corner", "", summary(facts),
             f"Worst hold slack {wns:.3f} ns, {violations} failing endpoints, TNS {tns:.3f} ns.", "",
             f"The {len(rows['hold'])} smallest hold slacks, one path for each endpoint:", ""]
    lines += table(["slack ns", "start", "end"],
                   [[f"{number(slack, 'a hold slack'):.3f}", start, end]
                    for slack, _, _, start, _, _, end in rows["hold"]], {0})
    chains, counts = sram_hold_cells(facts, rows)
    write(os.path.join(args.out, "hold_fast.rpt"), lines)
    write(os.path.join(args.out, "sram_hold_cells.rpt"), chains)
    print(f"hold_fast.rpt: worst {wns:.3f} ns, {violations} failing endpoints, TNS {tns:.3f} ns")
    print(f"sram_hold_cells.rpt: {counts}")


def is_hold_cell(name, cell):
    return cell.startswith("sg13g2_dlygate") or name.startswith("hold")


def sram_hold_cells(facts, rows):
    pins = []
    tied = 0
    for macro, pin, driver_kind, driver, driver_cell, slack, chain in rows["sram"]:
        if driver_kind == "tie":
            tied += 1
            continue
        if driver_kind not in ("cell", "port"):
            raise Unmade(f"SRAM chains: {macro}/{pin} traces back to no driver")
        cells = [tuple(entry.split(":")) for entry in chain.split(",") if entry]
        if any(len(entry) != 2 for entry in cells):
            raise Unmade(f"SRAM chains: unreadable chain at {macro}/{pin}: {chain}")
        pins.append((macro, pin, driver, driver_cell, slack, cells))
    if not pins:
        raise Unmade("SRAM chains: the dump holds no SRAM input pin")

    by_length = collections.Counter(min(len(cells), 3) for *_, cells in pins)
    by_hold = collections.Counter(min(sum(is_hold_cell(*cell) for cell in cells), 3) for *_, cells in pins)
    buffers = {name for *_, cells in pins for name, _ in cells}
    hold_cells = {name: cell for *_, cells in pins for name, cell in cells if is_hold_cell(name, cell)}
    hold_pins = by_hold.total() - by_hold[0]
    delay_cells = sum(1 for cell in hold_cells.values() if cell.startswith("sg13g2_dlygate"))

    lines = ["Buffers and delay cells in front of the SRAM inputs", "", summary(facts),
             f"Every signal input of the {len({pin[0] for pin in pins})} macros but the clock, traced back through "
             f"buffers and delay cells to the first other driver. {tied} inputs tied to a constant are left out. "
             f"A hold cell is a delay cell, or a buffer that hold repair inserted and named hold*.", ""]
    lines += table(["in series", "pins by buffers and delay cells", "pins by hold cells"],
                   [[label, by_length[count], by_hold[count]]
                    for count, label in ((0, "0"), (1, "1"), (2, "2"), (3, "3 or more"))] +
                   [["total", len(pins), len(pins)]], {1, 2})
    lines += ["",
              f"{len(buffers)} buffers and delay cells stand in these chains, {len(hold_cells)} of them hold cells "
              f"({delay_cells} delay cells and {len(hold_cells) - delay_cells} buffers) on {hold_pins} pins.", "",
              "Pins with the longest chains, from the driver to the pin:", ""]
    longest = sorted(pins, key=lambda entry: (-len(entry[5]), entry[0], entry[1]))[:10]
    lines += table(["pin", "hold ns", "chain"],
                   [[f"{macro}/{pin}", delay(slack), " > ".join([f"{driver} ({driver_cell})"] +
                                                                [f"{name} ({cell})" for name, cell in reversed(cells)])]
                    for macro, pin, driver, driver_cell, slack, cells in longest], {1})
    return lines, (f"{len(hold_cells)} hold cells on {hold_pins} of {len(pins)} SRAM inputs, "
                   f"{len(buffers)} buffers and delay cells in all")


def main():
    parser = argparse.ArgumentParser(
        description="Writes the reports of a path record session from its dump: setup_classes.rpt and "
                    "worst_paths.rpt from the slow corner's (setup), hold_fast.rpt and sram_hold_cells.rpt "
                    "from the fast corner's (hold). A report that cannot be made ends the run with a FAIL line.")
    parser.add_argument("step", choices=("setup", "hold"))
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        if args.step == "setup":
            setup(args, CLASS_RULES)
        else:
            hold(args)
    except Unmade as problem:
        print(f"FAIL {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
