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
# Targets in standard-cell mW at the typical corner, by core period: release 2.0's at 140 MHz, and the idle
# target alone at 160 MHz.
POWER_TARGETS_MW = {7.142: (("idle", 2.5), ("workload", 57.4)), 6.25: (("idle", 2.5),)}
PERIOD_TOLERANCE_PCT = 0.1
ANNOTATED_MIN_PCT = 95.0
SPLIT_TOLERANCE_PCT = 0.1
WINDOW_TOLERANCE_PS = 2
CYCLE_LIMIT = 50000
RUNS = ("idle", "one_slot", "workload")
REPORTS = {"idle": "idle.rpt", "one_slot": "one_slot.rpt", "workload": "four_slots.rpt"}
TITLES = {"idle": "idle", "one_slot": "one slot", "workload": "four slots (workload)"}
LIMITS = (("idle", IDLE_MAX_PCT), ("one_slot", ONE_SLOT_MAX_PCT))
CLASSES = ("clock tree", "flops", "logic", "clock gates")
SCOPE = "monazite_dem_tb/dut"
TCL = Path(__file__).with_suffix(".tcl")
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class Unmeasurable(Exception):
    pass


def require_file(path):
    if not Path(path).is_file():
        raise Unmeasurable(f"{path}: missing")
    return Path(path)


def plain(name):
    """A name with its backslash escapes taken out."""
    return re.sub(r"\\(.)", r"\1", name)


# BENCH RUNS
def bench_run(run, log_path):
    """Plusargs, window ends in ps and cycles of a passing bench run of this test."""
    text = require_file(log_path).read_text(errors="replace")
    plusargs = re.search(r"^PLUSARGS (.+)$", text, re.M)
    if not plusargs or f"+test={run}" not in plusargs.group(1).split():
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
    return {"plusargs": plusargs.group(1).strip(), "start": start, "end": end, "cycles": cycles}


def window_ends(args):
    run = bench_run(args.run, args.log)
    print(run["start"], run["end"])


def saif_duration_ps(path):
    timescale = None
    with open(require_file(path)) as stream:
        for line in stream:
            match = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", line)
            if match:
                timescale = int(match.group(1)) * TIME_UNITS_PS[match.group(2)]
            match = re.match(r"\s*\(DURATION\s+(\d+)\s*\)", line)
            if match:
                if timescale is None:
                    raise Unmeasurable(f"{path}: DURATION before TIMESCALE")
                return round(int(match.group(1)) * timescale)
            if line.lstrip().startswith("(INSTANCE"):
                break
    raise Unmeasurable(f"{path}: no DURATION")


# OpenROAD's reader unescapes net names but takes instance names as they stand, and the layout
# database escapes brackets alone.
def layout_names(args):
    instance = re.compile(r"^(\s*\(INSTANCE\s+)(\S+)(\s*)$")
    instances = 0
    partial = Path(args.output + ".new")
    with open(require_file(args.input)) as source, open(partial, "w") as target:
        for line in source:
            match = instance.match(line)
            if match:
                line = match.group(1) + re.sub(r"([\[\]])", r"\\\1", plain(match.group(2))) + match.group(3)
                instances += 1
            target.write(line)
    if not instances:
        partial.unlink()
        raise Unmeasurable(f"{args.input}: no instances")
    partial.rename(args.output)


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
    if args.period_ns:
        env["CORE_PERIOD_NS"] = str(args.period_ns)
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


def read_classes(path):
    classes = {}
    for number, line in enumerate(require_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[2] not in CLASSES + ("macro",):
            raise Unmeasurable(f"{path}:{number}: unreadable class line")
        classes[plain(fields[0])] = fields[2]
    if not classes:
        raise Unmeasurable(f"{path}: no cells")
    return classes


def read_instances(path):
    # The report keeps the layout's escaped brackets, which JSON does not allow.
    text = require_file(path).read_text().replace("\\[", "[").replace("\\]", "]")
    try:
        return [(plain(instance["name"]), instance["total"]) for instance in json.loads(text)]
    except (ValueError, KeyError, TypeError) as error:
        raise Unmeasurable(f"{path}: {error}")


def unit_of(instance):
    """The unit that an instance of the flat netlist came from, by its name."""
    if instance.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if "." not in instance:
        return "top level"
    return instance.split(".", 1)[0]


def run_power(run, json_path, annotation_path, instances_path, classes):
    groups = json.loads(require_file(json_path).read_text())
    total = groups["Total"]["total"]
    macro = groups["Macro"]["total"]
    pad = groups["Pad"]["total"]
    cells = total - macro - pad
    split = dict.fromkeys(CLASSES, 0.0)
    units = {}
    for name, power in read_instances(instances_path):
        if name not in classes:
            if power != 0.0:
                raise Unmeasurable(f"{instances_path}: {name} draws power but has no class")
            continue
        if classes[name] != "macro":
            split[classes[name]] += power
        units[unit_of(name)] = units.get(unit_of(name), 0.0) + power
    if cells <= 0.0 or abs(sum(split.values()) - cells) > SPLIT_TOLERANCE_PCT / 100.0 * cells:
        raise Unmeasurable(f"the {run} run's split adds up to {sum(split.values()) * 1e3:.3f} mW, "
                           f"but its standard cells draw {cells * 1e3:.3f} mW")
    return {
        "cells": cells,
        "split": split,
        "macro": macro,
        "groups": {name: groups[name]["total"] for name in ("Clock", "Sequential", "Combinational")},
        "annotated": annotated_pct(annotation_path),
        "units": units,
    }


def power_limits(period_ns):
    for period, limits in POWER_TARGETS_MW.items():
        if abs(period - period_ns) <= PERIOD_TOLERANCE_PCT / 100.0 * period:
            return limits
    raise Unmeasurable(f"no power targets for a core period of {period_ns} ns")


# REPORTS
def figure(value, unit=""):
    text = f"{value:,.0f}" if abs(value - round(value)) < 0.05 else f"{value:,.1f}"
    return text + unit


def write_report(path, run, args, window, figures, ratios, gated, libraries, powers):
    start, end = window["start"] / 1000.0, window["end"] / 1000.0
    length = end - start
    lines = [
        f"Power report: {TITLES[run]}",
        "",
        f"Layout        {args.def_file}",
        f"Parasitics    {args.spef or 'extracted from the layout'}",
        f"Constraints   {args.sdc}, clocks propagated, clk at {args.period_ns} ns",
        f"Liberty       {', '.join(libraries)}",
        f"Bench run     {window['plusargs']}, BENCH PASS after {window['cycles']:,} cycles",
        f"Window        {start:,.3f} ns to {end:,.3f} ns: {length:,.3f} ns, "
        f"{figure(length / args.period_ns)} cycles of {args.period_ns} ns",
        f"Activity      {window['saif']}, {figures['annotated']:.1f}% of pins annotated",
        "",
        f"{'Standard cells':<28}{'mW':>10}{'share':>10}",
    ]
    for name in CLASSES:
        power = figures["split"][name]
        lines.append(f"  {name:<26}{power * 1e3:10.3f}{100.0 * power / figures['cells']:9.1f}%")
    lines.append(f"  {'total':<26}{figures['cells'] * 1e3:10.3f}{100.0:9.1f}%")
    lines.append(f"{'SRAM macros (apart)':<28}{figures['macro'] * 1e3:10.3f}")
    lines.append("")
    lines.append(f"{'Check':<44}{'measured':>10}  {'limit':<16}verdict")
    shown = ratios if run == "workload" else [ratio for ratio in ratios if ratio[0] == run]
    for name, ratio, limit, verdict in shown:
        label = f"{TITLES[name]} of four-slot standard cells"
        lines.append(f"{label:<44}{ratio:9.1f}%  {'at most ' + figure(limit, '%'):<16}{verdict}")
    for name, milliwatts, limit, verdict in powers:
        if name == run or run == "workload":
            label = f"{TITLES[name]} standard cells"
            lines.append(f"{label:<44}{milliwatts:7.3f} mW  {'at most ' + figure(limit, ' mW'):<16}{verdict}")
    gated_flops, flops, gated_pct, verdict = gated
    lines.append(f"{'flops behind a clock gate':<44}{gated_pct:9.1f}%  {'at least ' + figure(GATED_MIN_PCT, '%'):<16}"
                 f"{verdict} ({gated_flops:,} of {flops:,})")
    Path(path).write_text("\n".join(lines) + "\n")


def measure(args):
    failures = []
    runs = []
    windows = {}
    if not args.gated_only:
        for run in RUNS:
            log_path, saif = getattr(args, run)
            window = bench_run(run, log_path)
            ran_at = re.search(r"\+period_ns=(\S+)", window["plusargs"])
            if not ran_at or abs(float(ran_at.group(1)) - args.period_ns) > PERIOD_TOLERANCE_PCT / 100.0 * args.period_ns:
                stated = f"{ran_at.group(1)} ns" if ran_at else "no stated period"
                raise Unmeasurable(f"{log_path}: the bench ran at {stated}, not at {args.period_ns} ns")
            duration = saif_duration_ps(saif)
            if abs(duration - (window["end"] - window["start"])) > WINDOW_TOLERANCE_PS:
                raise Unmeasurable(f"{saif}: a window of {duration / 1000.0:.3f} ns, but the {run} run's window is "
                                   f"{(window['end'] - window['start']) / 1000.0:.3f} ns, so the file is of another run")
            window["saif"] = saif
            windows[run] = window
            runs.append((run, saif))
        reports = Path(args.reports)
        reports.mkdir(parents=True, exist_ok=True)
        for name in REPORTS.values():
            (reports / name).unlink(missing_ok=True)

    results = run_openroad(args, runs)
    if args.sdc:
        periods = [float(fields[1]) for fields in results if fields[0] == "clock_period"]
        if len(periods) != 1:
            raise Unmeasurable("no period of clk from the constraints")
        if abs(periods[0] - args.period_ns) > PERIOD_TOLERANCE_PCT / 100.0 * args.period_ns:
            raise Unmeasurable(f"the constraints give clk {periods[0]} ns, but the bench ran at {args.period_ns} ns")
    gated = [fields for fields in results if fields[0] == "gated"]
    if not gated:
        raise Unmeasurable("no gated-flop count")
    gated_flops, flops = int(gated[0][1]), int(gated[0][3])
    if flops == 0:
        raise Unmeasurable("no flops in the design")
    gated_pct = 100.0 * gated_flops / flops
    gated_verdict = "PASS" if gated_pct >= GATED_MIN_PCT else "FAIL"

    lines = []
    if not args.gated_only:
        classes_result = [fields for fields in results if fields[0] == "classes"]
        if not classes_result:
            raise Unmeasurable("no cell classes")
        classes = read_classes(classes_result[0][1])
        libraries = [Path(fields[1]).stem for fields in results if fields[0] == "liberty"]
        power = {}
        for fields in results:
            if fields[0] == "power":
                power[fields[1]] = run_power(*fields[1:5], classes)
        for run in RUNS:
            if run not in power:
                raise Unmeasurable(f"no power for the {run} run")
            if power[run]["annotated"] < ANNOTATED_MIN_PCT:
                failures.append(f"activity of the {run} run covers {power[run]['annotated']:.1f}% of pins, "
                                f"below {ANNOTATED_MIN_PCT:.0f}%")
        full = power["workload"]["cells"]

        ratios = []
        for run, limit in LIMITS:
            ratio = 100.0 * power[run]["cells"] / full
            verdict = "PASS" if ratio <= limit else "FAIL"
            ratios.append((run, ratio, limit, verdict))
            if verdict == "FAIL":
                failures.append(f"{run} standard-cell power is {ratio:.1f}% of full load, above {limit:.0f}%")
        powers = []
        for run, limit in power_limits(args.period_ns):
            milliwatts = power[run]["cells"] * 1e3
            verdict = "PASS" if milliwatts <= limit else "FAIL"
            powers.append((run, milliwatts, limit, verdict))
            if verdict == "FAIL":
                failures.append(f"{run} standard-cell power is {milliwatts:.3f} mW, above {figure(limit)} mW")
        for run in RUNS:
            write_report(Path(args.reports) / REPORTS[run], run, args, windows[run], power[run], ratios,
                         (gated_flops, flops, gated_pct, gated_verdict), libraries, powers)

        # SUMMARY
        lines.append("run       window_ns  cycles  cells_mw  clock_tree_mw  flops_mw  logic_mw  clock_gates_mw  "
                     "macro_mw  of_full_pct  annotated_pct")
        for run in RUNS:
            window = windows[run]
            figures = power[run]
            split = [figures["split"][name] * 1e3 for name in CLASSES]
            lines.append(f"{run:<9} {(window['end'] - window['start']) / 1000.0:9.1f} {window['cycles']:7d} "
                         f"{figures['cells'] * 1e3:9.3f} {split[0]:14.3f} {split[1]:9.3f} {split[2]:9.3f} "
                         f"{split[3]:15.3f} {figures['macro'] * 1e3:9.3f} "
                         f"{100.0 * figures['cells'] / full:12.1f} {figures['annotated']:14.1f}")
        lines.append("")
        lines.append("report_power groups (clock holds the clock tree and the clock gates):")
        for run in RUNS:
            groups = power[run]["groups"]
            lines.append(f"{run:<9} clock {groups['Clock'] * 1e3:.3f} mW, sequential {groups['Sequential'] * 1e3:.3f} mW, "
                         f"combinational {groups['Combinational'] * 1e3:.3f} mW")
        lines.append("")

        # Standard cells and macros by unit, for finding where the power goes.
        units = sorted(power["workload"]["units"], key=lambda unit: -power["workload"]["units"][unit])
        table = ["unit                    " + "".join(f"{run + '_mw':>13}" for run in RUNS)]
        for unit in units:
            table.append(f"{unit:<24}" + "".join(f"{power[run]['units'].get(unit, 0.0) * 1e3:13.3f}" for run in RUNS))
        Path(args.out, "units.rpt").write_text("\n".join(table) + "\n")

        for run, ratio, limit, verdict in ratios:
            lines.append(f"{verdict} {run}_of_full_pct {ratio:.1f} (at most {limit:.0f})")
        for run, milliwatts, limit, verdict in powers:
            lines.append(f"{verdict} {run}_cells_mw {milliwatts:.3f} (at most {figure(limit)})")

    lines.append(f"{gated_verdict} gated_flop_pct {gated_pct:.1f} ({gated_flops} of {flops} flops, at least "
                 f"{GATED_MIN_PCT:.0f})")
    if gated_verdict == "FAIL":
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

    command = commands.add_parser("ends", help="the power window of a passing bench run, in ps")
    command.add_argument("--run", required=True, choices=RUNS)
    command.add_argument("--log", required=True)
    command.set_defaults(action=window_ends)

    command = commands.add_parser("names", help="a SAIF file with instance names as the layout spells them")
    command.add_argument("--input", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(action=layout_names)

    command = commands.add_parser("measure", help="powers, ratios and gated share against the limits")
    design = command.add_mutually_exclusive_group(required=True)
    design.add_argument("--def", dest="def_file", help="routed layout")
    design.add_argument("--netlist", help="netlist, for the gated share alone")
    command.add_argument("--top", default="monazite_dem")
    command.add_argument("--sdc")
    command.add_argument("--spef", help="parasitics; extracted from the layout when absent")
    command.add_argument("--period-ns", type=float, help="clock period of the bench runs")
    for run in RUNS:
        command.add_argument(f"--{run.replace('_', '-')}", dest=run, nargs=2, metavar=("LOG", "SAIF"))
    command.add_argument("--gated-only", action="store_true")
    command.add_argument("--scope", default=SCOPE)
    command.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    command.add_argument("--out", required=True)
    command.add_argument("--reports", help="folder of the three power reports")
    command.set_defaults(action=measure)

    command = commands.add_parser("case", help="write the netlist with bypassed clock gates")
    command.add_argument("--output", required=True)
    command.set_defaults(action=gates_bypassed_case)

    args = parser.parse_args()
    if args.command == "measure" and not args.gated_only:
        missing = [run for run in RUNS if getattr(args, run) is None]
        if missing or not args.def_file or not args.sdc or not args.reports or not args.period_ns:
            parser.error("a measurement needs --def, --sdc, --period-ns, --reports and a log and SAIF file of each run")
    try:
        return args.action(args) or 0
    except Unmeasurable as error:
        print(f"FAIL unmeasurable: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
