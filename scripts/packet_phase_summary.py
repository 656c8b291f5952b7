#!/usr/bin/env python3
# ============================================================================
# packet_phase_summary.py : verdict of the packet and stall cases
# ============================================================================
"""Read the logs of the packet phase probe's simulations.

The plan file in FOLDER lists each simulation with the count of cases that
it must report. Every failing case is printed with its figures, then one
line for each grade and family. The exit status is 1 when a case fails, or
when a simulation exits non-zero, times out, reports a failed assertion,
prints a line that cannot be read, or reports fewer cases than planned.
With --expect MISS, every case must fail and name MISS among its misses,
and each simulation must still be complete.
"""

import argparse
import os
import re
import sys

CASE = re.compile(
    r"^CASE (PASS|FAIL)  (packet|stall) m(\d+) (.*?): link phase (\d+), "
    r"latency (\d+) \((\d+) over (?:(\d+)|the drain bound, (\d+) from (\d+) cycles after the rise)\), "
    r"release rate ([0-9.]+), output rate ([0-9.]+), (\d+) released \((\d+) after\), "
    r"(\d+) output, (\d+) packets written, hold (\d+)(?:, missed: (.*))?$"
)
END = re.compile(r"^PROBE END: (\d+) cases, (\d+) failed")

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--expect", choices=["latency", "rate"])
parser.add_argument("--failure-text", default="")
args = parser.parse_args()

problems = []
cases = []

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
try:
    plan = [line.split() for line in open(os.path.join(args.folder, "plan")) if line.strip()]
except OSError as error:
    print(f"FAIL  no plan of simulations: {error}")
    sys.exit(1)
if not plan:
    print(f"FAIL  the plan in {args.folder} lists no simulation")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------
for name, planned in plan:
    planned = int(planned)
    log = os.path.join(args.folder, name + ".log")
    try:
        lines = open(log, errors="replace").read().splitlines()
        status = open(os.path.join(args.folder, name + ".status")).read().strip()
    except OSError as error:
        problems.append(f"{name}: {error}")
        continue

    if status == "124":
        problems.append(f"{name}: timed out")
    elif status != "0":
        problems.append(f"{name}: exit status {status}")

    reported = 0
    ended = False
    for line in lines:
        if args.failure_text and args.failure_text in line:
            problems.append(f"{name}: {line.strip()}")
        if line.startswith("PROBE FAIL"):
            problems.append(f"{name}: {line.strip()}")
        if END.match(line):
            ended = True
        if not line.startswith("CASE"):
            continue
        match = CASE.match(line)
        if not match:
            problems.append(f"{name}: unread line: {line.strip()}")
            continue
        reported += 1
        fields = match.groups()
        cases.append({
            "line": line,
            "passed": fields[0] == "PASS",
            "family": fields[1],
            "grade": int(fields[2]),
            "latency": int(fields[5]),
            "release_rate": float(fields[10]),
            "output_rate": float(fields[11]),
            "hold": int(fields[16]),
            "misses": (fields[17] or "").split(),
        })

    if not ended:
        problems.append(f"{name}: no end line")
    if reported != planned:
        problems.append(f"{name}: {reported} of {planned} cases reported")

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
if args.expect:
    unexpected = [case for case in cases if case["passed"] or args.expect not in case["misses"]]
    for case in unexpected:
        print(f"not failed by {args.expect}: {case['line']}")
    shown = set()
    for case in cases:
        if case not in unexpected and (case["grade"], case["family"]) not in shown:
            shown.add((case["grade"], case["family"]))
            print(case["line"])
else:
    unexpected = [case for case in cases if not case["passed"]]
    for case in unexpected:
        print(case["line"])
for problem in problems:
    print(f"FAIL  simulation {problem}")

# ----------------------------------------------------------------------------
# Summary by grade and family
# ----------------------------------------------------------------------------
groups = sorted({(case["grade"], case["family"]) for case in cases})
for grade, family in groups:
    chosen = [case for case in cases if case["grade"] == grade and case["family"] == family]
    failed = sum(not case["passed"] for case in chosen)
    print(f"{grade} multipliers, {family} cases: {len(chosen)} run, {failed} failed, "
          f"worst latency {max(case['latency'] for case in chosen)} cycles, "
          f"lowest release rate {min(case['release_rate'] for case in chosen):.3f}, "
          f"lowest output rate {min(case['output_rate'] for case in chosen):.3f} pairs a cycle"
          + (f", longest packet hold {max(case['hold'] for case in chosen)} cycles" if family == "packet" else ""))

planned = sum(int(count) for _, count in plan)
failed = sum(not case["passed"] for case in cases)
if args.expect:
    verdict = "PASS" if not unexpected and not problems and cases else "FAIL"
    print(f"{verdict}  {len(cases)} of {planned} cases run, {failed} failed, "
          f"{len(unexpected)} not failed by {args.expect}, {len(problems)} simulation faults")
else:
    verdict = "PASS" if not unexpected and not problems and cases else "FAIL"
    print(f"{verdict}  {len(cases)} of {planned} cases run, {failed} failed, {len(problems)} simulation faults")
sys.exit(0 if verdict == "PASS" else 1)
