#!/usr/bin/env python3
"""Runs one bench run at each core period of a sweep and tabulates the verdicts.

    period_sweep.py --from 5.50 --to 7.50 --step 0.05 --test reset_capture --out DIR [--jobs 4] -- COMMAND...

COMMAND is the simulator's command line for the bench. Each run appends +test=TEST and +period_ns=P and
writes DIR/P.log. A run passes when its last BENCH line is BENCH PASS and no BENCH FAIL appears. DIR/sweep.txt
lists every period with its verdict and the run's step lines. The exit status is 1 unless every run passed.
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys


def periods(first, last, step):
    count = int(round((last - first) / step))
    if count < 0 or abs(first + count * step - last) > 1e-9:
        raise SystemExit(f"FAIL sweep: {first} to {last} is not a whole number of {step} ns steps")
    return [round(first + index * step, 6) for index in range(count + 1)]


def run(command, test, period, out):
    log = os.path.join(out, f"{period:.3f}.log")
    with open(log, "w") as handle:
        status = subprocess.run(command + [f"+test={test}", f"+period_ns={period:.3f}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    steps = [line.strip() for line in lines if line.lstrip().startswith("step ")]
    summary = [line for line in lines if line.startswith("R2-5:")]
    passed = status == 0 and not failures and verdicts and verdicts[-1].strip() == "BENCH PASS"
    if passed:
        reason = "pass"
    elif failures:
        reason = failures[0]
    elif not verdicts:
        reason = f"no BENCH line, exit status {status}"
    else:
        reason = f"last line {verdicts[-1]!r}, exit status {status}"
    return period, passed, reason, steps, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from", dest="first", type=float, required=True)
    parser.add_argument("--to", dest="last", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("FAIL sweep: no simulator command after --")
    os.makedirs(args.out, exist_ok=True)
    sweep = periods(args.first, args.last, args.step)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda period: run(command, args.test, period, args.out), sweep))

    failed = [result for result in results if not result[1]]
    lines = [f"{args.test} at {len(sweep)} core periods, {args.first:.3f} to {args.last:.3f} ns in steps of "
             f"{args.step:.3f} ns: {len(sweep) - len(failed)} passed, {len(failed)} failed", ""]
    for period, passed, reason, steps, summary in results:
        waited = sum(1 for line in steps if not line.endswith("0 and 0 hclk periods waited for clear edges"))
        lines.append(f"{period:.3f} ns  {'PASS' if passed else 'FAIL'}  {len(steps)} steps, "
                     f"{waited} with waits for clear edges  {reason if not passed else ''}".rstrip())
        lines.extend(f"    {line}" for line in summary)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "sweep.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
