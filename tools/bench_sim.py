#!/usr/bin/env python3
"""Runs testbench cases in Poppy, several at a time, and judges each run."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def read_runs(path, only):
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3 or not re.fullmatch(r"-|\d+", words[1]):
            raise SystemExit(f"{path}:{number}: expected NAME START PLUSARGS, got '{line}'")
        if only and words[0] not in only:
            continue
        runs.append((words[0], words[1], words[2:]))
    if only:
        missing = set(only) - {name for name, _, _ in runs}
        if missing:
            raise SystemExit(f"{path}: no run named {', '.join(sorted(missing))}")
    if not runs:
        raise SystemExit(f"{path}: no run")
    return runs


def judge(log, status):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    failures = [line for line in lines if "FAIL" in line]
    passes = [line for line in lines if line.startswith("BENCH PASS")]
    if status == 124:
        return "time-out"
    if failures:
        return failures[0].strip()
    if status != 0:
        return f"exit status {status}"
    if not passes:
        return "no BENCH PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="run list: NAME START PLUSARGS, START '-' or a seed")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="mti_tb")
    parser.add_argument("--dut-module", default="mti")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--period-ns", default="10")
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("files", nargs="+", help="sources, kit models first, or -f FILE")
    args = parser.parse_args()

    runs = read_runs(args.runs, args.only)
    args.out.mkdir(parents=True, exist_ok=True)

    # sources may hold $PDK_ROOT
    files = [os.path.expandvars(item) for item in args.files]

    def one(run):
        name, start, plusargs = run
        log = args.out / f"{name}.log"
        command = ["timeout", str(args.timeout), "poppy", "sim", "--threads", "1", "--build-threads", "1",
                   "-nospecify", "+define+FUNCTIONAL", "--top", args.top]
        if start != "-":
            command += [f"--two-state=random:{start}", "--two-state-module", args.dut_module]
        command += files + plusargs + [f"+period_ns={args.period_ns}"]
        (args.out / f"{name}.cmd").write_text(" ".join(command) + "\n")
        began = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        return name, judge(log, status), time.time() - began

    failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, fault, seconds in pool.map(one, runs):
            if fault:
                failed += 1
                print(f"FAIL {name} ({seconds:.1f} s): {fault}, see {args.out / (name + '.log')}")
            else:
                print(f"pass {name} ({seconds:.1f} s)")
    print(f"BENCH {'FAIL' if failed else 'PASS'}: {len(runs) - failed} of {len(runs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
