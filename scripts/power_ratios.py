#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

IDLE_MAX_PCT = 12.0
ONE_SLOT_MAX_PCT = 35.0
GATED_MIN_PCT = 90.0
ANNOTATED_MIN_PCT = 95.0
CYCLE_LIMIT = 50000
RUNS = ("idle", "one_slot", "workload")
SCOPE = "TOP/monazite_dem_tb/dut"
TCL = Path(__file__).with_suffix(".tcl")


class Unmeasurable(Exception):
    pass


def require_file(path):
    if not Path(path).is_file():
        raise Unmeasurable(f"{path}: missing")
    return Path(path)


# WINDOW ACTIVITY
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def read_saif(path):
    """Bit records by scope and name, and the duration, of a SAIF file as the simulator writes it."""
    records = {}
    duration = None
    scope = []
    in_nets = False
    with open(require_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE"):
                scope.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                in_nets = True
            elif stripped == ")":
                if in_nets:
                    in_nets = False
                elif scope:
                    scope.pop()
            elif in_nets:
                match = SAIF_NET.match(line)
                if not match:
                    raise Unmeasurable(f"{path}:{number}: unreadable net record")
                records[("/".join(scope), match.group(1))] = [int(value) for value in match.groups()[1:]]
    if duration is None:
        raise Unmeasurable(f"{path}: no DURATION, so the file is cut short")
    return records, duration


def escaped(name):
    """An instance name as the layout database spells it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def window_activity(args):
    start, start_duration = read_saif(args.start)
    end, end_duration = read_saif(args.end)
    if start.keys() != end.keys():
        raise Unmeasurable(f"{args.start} and {args.end} hold different signals")
    duration = end_duration - start_duration
    if duration <= 0:
        raise Unmeasurable(f"{args.end} ends before {args.start}")

    # Both files count from time zero, so the window is their difference. The low time is
    # what is left of the window's duration.
    tree = {}
    for (scope, name), values in end.items():
        if scope != args.scope and not scope.startswith(args.scope + "/"):
            continue
        _, high, floating, unknown, glitches, toggles = (
            after - before for after, before in zip(values, start[(scope, name)]))
        low = duration - high - floating - unknown
        node = tree
        for part in scope.split("/"):
            node = node.setdefault(escaped(part), {})
        node.setdefault("", []).append(
            f"({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {glitches}) (TC {toggles}))")
    if not tree:
        raise Unmeasurable(f"{args.end}: nothing under {args.scope}")

    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        '(PROGRAM_NAME "power_ratios.py")',
        "(DIVIDER / )",
        "(TIMESCALE 1ps)",
        f"(DURATION {duration})",
    ]

    def emit(name, node, depth):
        indent = " " * depth
        lines.append(f"{indent}(INSTANCE {name}")
        if "" in node:
            lines.append(f"{indent} (NET")
            lines.extend(f"{indent}  {record}" for record in node[""])
            lines.append(f"{indent} )")
        for child, subtree in node.items():
            if child:
                emit(child, subtree, depth + 1)
        lines.append(f"{indent})")

    for name, node in tree.items():
        emit(name, node, 1)
    lines.append(")")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: window of {duration / 1000.0:.3f} ns")


# BENCH RUNS
def bench_window(run, log_path):
    """The window that a passing bench run of this test printed, in ps."""
    text = require_file(log_path).read_text(errors="replace")
    test = re.search(r"^POWER test (\S+)$", text, re.M)
    if not test or test.group(1) != run:
        raise Unmeasurable(f"{log_path}: not a log of +test={run}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        failure = re.search(r"^BENCH FAIL.*$", text, re.M)
        raise Unmeasurable(f"{log_path}: the bench did not pass ({failure.group(0) if failure else 'no verdict'})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    for name in ("window_start_ns", "window_end_ns", "cycles"):
        if name not in figures:
            raise Unmeasurable(f"{log_path}: no FIGURE {name}")
    cycles = int(figures["cycles"])
    if cycles >= CYCLE_LIMIT:
        raise Unmeasurable(f"{log_path}: {cycles} cycles, not under {CYCLE_LIMIT}")
    start = round(float(figures["window_start_ns"]) * 1000.0)
    end = round(float(figures["window_end_ns"]) * 1000.0)
    if end <= start:
        raise Unmeasurable(f"{log_path}: empty power window")
    return start, end, cycles


def saif_duration(path):
    with open(require_file(path)) as stream:
        for line in stream:
            if line.startswith("(DURATION"):
                return int(line.split()[1].rstrip(")"))
    raise Unmeasurable(f"{path}: no DURATION")


# MEASUREMENT
def run_openroad(args, runs):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    env = {name: value for name, value in os.environ.items() if not name.startswith("POWER_")}
    env["POWER_OUT"] = str(out_dir)
    env["POWER_SCOPE"] = args.scope
    env["POWER_RUNS"] = " ".join(f"{run} {saif}" for run, saif in runs)
    if args.def_file:
        env["POWER_DEF"] = str(require_file(args.def_file))
    else:
        env["POWER_NETLIST"] = str(require_file(args.netlist))
        env["POWER_TOP"] = args.top
    if args.sdc:
        env["POWER_SDC"] = str(require_file(args.sdc))
    if args.spef:
        env["POWER_SPEF"] = str(require_file(args.spef))
    if args.gated_only:
        env["POWER_GATED_ONLY"] = "1"
    log_path = out_dir / "openroad.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([args.openroad, "-no_splash", "-exit", str(TCL)],
                                    stdout=log, stderr=subprocess.STDOUT, env=env).returncode
    except OSError as error:
        raise Unmeasurable(f"{args.openroad}: {error}")
    text = log_path.read_text(errors="replace")
    if status != 0 or re.search(r"^\[ERROR ", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise Unmeasurable(f"openroad ended with status {status}, see {log_path}\n{tail}")
    return [line.split()[1:] for line in text.splitlines() if line.startswith("RESULT ")]


def annotated_pct(path):
    text = require_file(path).read_text()
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not missing:
        raise Unmeasurable(f"{path}: no annotation counts")
    total = int(annotated.group(1)) + int(missing.group(1))
    return 100.0 * int(annotated.group(1)) / total if total else 0.0


def unit_of(instance):
    """The unit that an instance of the flat netlist came from, by its name."""
    if instance.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if "." not in instance:
        return "top level"
    return instance.split(".", 1)[0]


def unit_powers(path):
    # The report keeps the layout's escaped brackets, which JSON does not allow.
    text = require_file(path).read_text().replace("\\[", "[").replace("\\]", "]")
    try:
        instances = json.loads(text)
    except ValueError as error:
        raise Unmeasurable(f"{path}: {error}")
    powers = {}
    for instance in instances:
        unit = unit_of(instance["name"])
        powers[unit] = powers.get(unit, 0.0) + instance["total"]
    return powers


def measure(args):
    failures = []
    runs = []
    windows = {}
    if not args.gated_only:
        for run in RUNS:
            log_path, saif = getattr(args, run)
            start, end, cycles = bench_window(run, log_path)
            duration = saif_duration(saif)
            if abs(duration - (end - start)) > 2:
                raise Unmeasurable(f"{saif}: a window of {duration / 1000.0:.3f} ns, but the {run} run's window is "
                                   f"{(end - start) / 1000.0:.3f} ns, so the file is of another run")
            windows[run] = (start, end, cycles)
            runs.append((run, saif))

    results = run_openroad(args, runs)
    gated = [fields for fields in results if fields[0] == "gated"]
    if not gated:
        raise Unmeasurable("no gated-flop count")
    gated_flops, flops = int(gated[0][1]), int(gated[0][3])
    if flops == 0:
        raise Unmeasurable("no flops in the design")
    gated_pct = 100.0 * gated_flops / flops

    lines = []
    if not args.gated_only:
        power = {}
        for fields in results:
            if fields[0] != "power":
                continue
            run, json_path, annotation_path, instances_path = fields[1:5]
            groups = json.loads(require_file(json_path).read_text())
            total = groups["Total"]["total"]
            macro = groups["Macro"]["total"]
            pad = groups["Pad"]["total"]
            power[run] = {
                "cells": total - macro - pad,
                "clock": groups["Clock"]["total"],
                "sequential": groups["Sequential"]["total"],
                "combinational": groups["Combinational"]["total"],
                "macro": macro,
                "annotated": annotated_pct(annotation_path),
                "units": unit_powers(instances_path),
            }
        for run in RUNS:
            if run not in power:
                raise Unmeasurable(f"no power for the {run} run")
            if power[run]["annotated"] < ANNOTATED_MIN_PCT:
                failures.append(f"activity of the {run} run covers {power[run]['annotated']:.1f}% of pins, "
                                f"below {ANNOTATED_MIN_PCT:.0f}%")
        full = power["workload"]["cells"]
        if full <= 0.0:
            raise Unmeasurable("no standard-cell power at full load")

        lines.append("run       window_ns  cycles  cells_mw  clock_mw  sequential_mw  combinational_mw  "
                     "macro_mw  of_full_pct  annotated_pct")
        for run in RUNS:
            start, end, cycles = windows[run]
            figures = power[run]
            lines.append(f"{run:<9} {(end - start) / 1000.0:9.1f} {cycles:7d} {figures['cells'] * 1e3:9.3f} "
                         f"{figures['clock'] * 1e3:9.3f} {figures['sequential'] * 1e3:14.3f} "
                         f"{figures['combinational'] * 1e3:17.3f} {figures['macro'] * 1e3:9.3f} "
                         f"{100.0 * figures['cells'] / full:12.1f} {figures['annotated']:14.1f}")
        lines.append("")

        # Standard cells and macros by unit, for finding where the power goes.
        units = sorted(power["workload"]["units"], key=lambda unit: -power["workload"]["units"][unit])
        table = ["unit                    " + "".join(f"{run + '_mw':>13}" for run in RUNS)]
        for unit in units:
            table.append(f"{unit:<24}" + "".join(f"{power[run]['units'].get(unit, 0.0) * 1e3:13.3f}" for run in RUNS))
        Path(args.out, "units.rpt").write_text("\n".join(table) + "\n")

        for run, limit in (("idle", IDLE_MAX_PCT), ("one_slot", ONE_SLOT_MAX_PCT)):
            ratio = 100.0 * power[run]["cells"] / full
            verdict = "PASS" if ratio <= limit else "FAIL"
            lines.append(f"{verdict} {run}_of_full_pct {ratio:.1f} (at most {limit:.0f})")
            if verdict == "FAIL":
                failures.append(f"{run} standard-cell power is {ratio:.1f}% of full load, above {limit:.0f}%")

    verdict = "PASS" if gated_pct >= GATED_MIN_PCT else "FAIL"
    lines.append(f"{verdict} gated_flop_pct {gated_pct:.1f} ({gated_flops} of {flops} flops, at least "
                 f"{GATED_MIN_PCT:.0f})")
    if verdict == "FAIL":
        failures.append(f"{gated_flops} of {flops} flops ({gated_pct:.1f}%) are behind a clock gate, "
                        f"below {GATED_MIN_PCT:.0f}%")

    report = "\n".join(lines) + "\n"
    Path(args.out, "power_ratios.rpt").write_text(report)
    print(report, end="")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


# BAD INPUT
def gates_bypassed_case(args):
    """A small netlist in which seven of eight flops bypass the clock gate meant for them."""
    width = 8
    lines = [
        "// Generated by scripts/power_ratios.py case: eight flops behind a clock gate and its buffer,",
        "// with seven of them rewired to the ungated clock, so the gated share is 1 of 8.",
        "module power_gates_bypassed (clk, enable, d, q);",
        "  input clk;",
        "  input enable;",
        f"  input [{width - 1}:0] d;",
        f"  output [{width - 1}:0] q;",
        "  wire gated_clock;",
        "  wire gated_clock_buffered;",
        "  wire clock_buffered;",
        "  wire tie_low;",
        "  sg13g2_tielo tie (.L_LO(tie_low));",
        "  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(enable), .SCE(tie_low), .GCLK(gated_clock));",
        "  sg13g2_buf_4 gated_buffer (.A(gated_clock), .X(gated_clock_buffered));",
        "  sg13g2_buf_4 clock_buffer (.A(clk), .X(clock_buffered));",
    ]
    for bit in range(width):
        clock = "gated_clock_buffered" if bit == 0 else "clock_buffered"
        lines.append(f"  sg13g2_dfrbpq_1 flop_{bit} (.CLK({clock}), .D(d[{bit}]), .RESET_B(enable), .Q(q[{bit}]));")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Idle and one-slot power ratios and the gated-flop share, from bench activity on the routed netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="activity of the power window from the two files of a run")
    command.add_argument("--start", required=True)
    command.add_argument("--end", required=True)
    command.add_argument("--scope", default=SCOPE)
    command.add_argument("--output", required=True)
    command.set_defaults(action=window_activity)

    command = commands.add_parser("measure", help="powers, ratios and gated share against the limits")
    design = command.add_mutually_exclusive_group(required=True)
    design.add_argument("--def", dest="def_file", help="routed layout")
    design.add_argument("--netlist", help="netlist, for the gated share alone")
    command.add_argument("--top", default="monazite_dem")
    command.add_argument("--sdc")
    command.add_argument("--spef", help="parasitics; extracted from the layout when absent")
    for run in RUNS:
        command.add_argument(f"--{run.replace('_', '-')}", dest=run, nargs=2, metavar=("LOG", "SAIF"))
    command.add_argument("--gated-only", action="store_true")
    command.add_argument("--scope", default=SCOPE)
    command.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    command.add_argument("--out", required=True)
    command.set_defaults(action=measure)

    command = commands.add_parser("case", help="write the netlist with bypassed clock gates")
    command.add_argument("--output", required=True)
    command.set_defaults(action=gates_bypassed_case)

    args = parser.parse_args()
    if args.command == "measure" and not args.gated_only:
        missing = [run for run in RUNS if getattr(args, run) is None]
        if missing or not args.def_file or not args.sdc:
            parser.error("a measurement needs --def, --sdc and a log and SAIF file of each run")
    try:
        return args.action(args) or 0
    except Unmeasurable as error:
        print(f"FAIL unmeasurable: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
