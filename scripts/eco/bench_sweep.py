#!/usr/bin/env python3
# ============================================================================
# bench_sweep.py  Testbench runs over a range of seeds
# ============================================================================
"""Run bench tests over seeds and core periods and summarize the verdicts.

The command is a shell template in which {plusargs} stands for the run's
plusargs and {seed} for its seed. A run passes only when the command exits
0, prints BENCH PASS and prints no error line; a time-out, a crash or a
missing verdict fails it.
"""

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

ERROR_LINE = re.compile(r"%Error|\bERROR\b|^BENCH FAIL|Assertion failed|Segmentation|Aborted")
COVER_LINE = re.compile(r"^restart cover: (\d+) restart clears, core resets: (\d+) with a restart pending, "
                        r"(\d+) inside a restart's clear, (\d+) with none")


def seed_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def run_one(command, test, period, seed, case_dir, log_dir, timeout):
    plusargs = f"+test={test} +seed={seed} +period_ns={period} +case_dir={case_dir} +verilator+error+limit+100"
    log_path = os.path.join(log_dir, f"{test}_{period}_{seed}.log")
    start = time.monotonic()
    cpu = 0.0
    with open(log_path, "w") as log:
        child = subprocess.Popen("exec " + command.format(plusargs=plusargs, seed=seed), shell=True, stdout=log,
                                 stderr=subprocess.STDOUT, start_new_session=True)
        while True:
            pid, code, usage = os.wait4(child.pid, os.WNOHANG)
            if pid:
                status = os.waitstatus_to_exitcode(code)
                cpu = usage.ru_utime + usage.ru_stime
                break
            if time.monotonic() - start > timeout:
                os.killpg(child.pid, signal.SIGKILL)
                os.wait4(child.pid, 0)
                status = "time-out"
                break
            time.sleep(0.1)
    wall = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    verdict = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    cover = [COVER_LINE.match(line) for line in lines]
    cover = [match for match in cover if match]
    passed = status == 0 and verdict == ["BENCH PASS"] and not errors
    if status == "time-out":
        reason = f"time-out after {timeout} s"
    elif not verdict:
        reason = f"no verdict, exit {status}"
    else:
        reason = errors[0] if errors else verdict[-1]
    return {
        "test": test, "period": period, "seed": seed, "passed": passed, "reason": reason.strip(),
        "wall": wall, "cpu": cpu,
        "cover": [int(value) for value in cover[-1].groups()] if cover else None,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="shell template with {plusargs} and {seed}")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case-dir", required=True)
    parser.add_argument("--tests", default="registers reset_all")
    parser.add_argument("--periods", default="10 12.5")
    parser.add_argument("--seeds", default="1-200")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--cover", action="store_true", help="every run must print its restart cover line")
    args = parser.parse_args()

    log_dir = os.path.join(args.out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    tests = args.tests.split()
    periods = args.periods.split()
    seeds = seed_range(args.seeds)
    case_dir = args.case_dir if args.case_dir.endswith("/") else args.case_dir + "/"

    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.command, test, period, seed, case_dir, log_dir, args.timeout)
                   for test in tests for period in periods for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    wall = time.monotonic() - start

    # Summary
    failed = []
    lines = [f"sweep {args.label}: seeds {seeds[0]} to {seeds[-1]}, periods {', '.join(periods)} ns, "
             f"{args.jobs} runs at a time, {wall:.0f} s wall",
             f"command: {args.command}", "",
             f"{'test':<12} {'period':>6} {'runs':>5} {'passed':>7} {'failed':>7} {'cpu s':>8} {'longest s':>10}"]
    for test in tests:
        for period in periods:
            group = [r for r in results if r["test"] == test and r["period"] == period]
            bad = sorted((r for r in group if not r["passed"]), key=lambda r: r["seed"])
            failed += bad
            lines.append(f"{test:<12} {period:>6} {len(group):>5} {len(group) - len(bad):>7} {len(bad):>7} "
                         f"{sum(r['cpu'] for r in group):>8.0f} {max(r['wall'] for r in group):>10.1f}")
    if args.cover:
        lines += ["", "restart cover (runs with each count above 0, and totals):"]
        for test in tests:
            group = [r for r in results if r["test"] == test]
            failed += [dict(r, reason="no restart cover line") for r in group if r["passed"] and r["cover"] is None]
            counted = [r["cover"] for r in group if r["cover"] is not None]
            names = ["restart clears", "resets with a restart pending", "resets inside a restart's clear",
                     "resets with none"]
            for index, name in enumerate(names):
                lines.append(f"  {test:<12} {name:<32} {sum(1 for c in counted if c[index] > 0):>5} runs, "
                             f"{sum(c[index] for c in counted):>6} in all")
    lines += ["", f"failed runs: {len(failed)}"]
    lines += [f"  {r['test']} {r['period']} ns seed {r['seed']}: {r['reason']}" for r in failed]
    lines.append(f"SWEEP {'PASS' if not failed else 'FAIL'} {args.label}: "
                 f"{len(results) - len(failed)} of {len(results)} runs passed")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(text)
    sys.stdout.write(text)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
