#!/usr/bin/env python3
"""Run every bench run of design.json on the RTL from random starts of the top."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_TIMEOUT_S = 600


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# the simulator reports a failed assertion on two lines:
#   ERROR: FILE:LINE: [ProcAssertFail] concurrent assertion failed
#          Time: TICKS  Scope: PATH
ASSERTION = re.compile(r"^ERROR: (\S+): \[ProcAssertFail\]")
WHERE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)")


def judge(log, precision):
    lines = log.read_text(errors="replace").splitlines()
    last = lines[-1].strip() if lines else ""
    errors = []
    for index, line in enumerate(lines):
        assertion = ASSERTION.match(line)
        where = WHERE.match(lines[index + 1]) if index + 1 < len(lines) else None
        if assertion and where:
            time = f"{where.group(1)} ps" if precision == "1ps" else f"{where.group(1)} x {precision}"
            errors.append(f"assertion {where.group(2)} failed at {time}, {assertion.group(1)}")
        elif line.startswith("ERROR") or "BENCH FAIL" in line:
            errors.append(line.strip())
    return last, errors


def simulate(simulator, files, design, seed, plusargs, out):
    bench = design["bench"]
    name = run_name(plusargs)
    log = out / f"seed{seed}" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"
    command = [word.replace("{seed}", seed) for word in simulator]
    command += ["-f", str(files), "--top", bench["top"], "--timescale", timescale]
    command += plusargs.split() + [f"+period_ns={period}"]
    (log.parent / f"{name}.cmd").write_text(" ".join(command) + "\n")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return False, f"seed {seed} {name}: FAIL (no end after {RUN_TIMEOUT_S} s)"
    except OSError as error:
        return False, f"seed {seed} {name}: FAIL (did not start: {error})"

    last, errors = judge(log, timescale.split("/")[-1].strip())
    if status == 0 and last == "BENCH PASS" and not errors:
        return True, f"seed {seed} {name}: pass"
    reason = errors[0] if errors else f"last line '{last}'"
    more = f", {len(errors) - 1} more errors" if len(errors) > 1 else ""
    return False, f"seed {seed} {name}: FAIL (exit {status}, {reason}{more})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", required=True, help="start-state seeds, separated by spaces")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default="", help="behavioural models of the macros")
    parser.add_argument("--library", default="", help="cell models, read as a library")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="simulator command after --, with {seed} for the seed")
    arguments = parser.parse_args()

    simulator = [word for word in arguments.simulator if word != "--"]
    seeds = arguments.seeds.split()
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    runs = bench.get("plusargs") or []
    if not simulator or not seeds or not runs:
        print("random-start: FAIL (no simulator, seed or bench run given)")
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "bench.f"
    lines = design["files"] + arguments.models.split() + bench["files"]
    lines += [f"+incdir+{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    lines += [f"-v {cell}" for cell in arguments.library.split()]
    files.write_text("\n".join(lines) + "\n")

    jobs = [(seed, plusargs) for seed in seeds for plusargs in runs]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: simulate(simulator, files, design, job[0], job[1], out), jobs))

    for _, line in results:
        print(line)
    passed = sum(1 for verdict, _ in results if verdict)
    print(f"random-start: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
