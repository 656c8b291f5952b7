#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static drop of each level against its share
# ============================================================================

import argparse
import glob
import os
import re
import sys

SHARES = {"partition": 2.0, "top": 1.0}
TOTAL = 3.0

FIELDS = {
    "net": re.compile(r"^Net\s*:\s*(\S+)\s*$"),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$"),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$"),
}

failures = 0


def result(name, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {text}")
    if not passed:
        failures += 1


def finish():
    print(f"IR split: {failures} failed")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Drop reports of one level
# ----------------------------------------------------------------------------
# Each NET.log of a sign-off ir folder ends with the analysis's IR report.
# A log without a complete report, or naming another net, is an error. A
# ground net reports a supply of 0 V, so every drop is taken as a share of
# the highest supply of the level, as sign-off takes it.
def read_level(folder):
    volts = {}
    errors = []
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        errors.append(f"no drop report in {folder}")
    for log in logs:
        rail = os.path.basename(log)[: -len(".log")]
        found = {}
        with open(log, errors="replace") as handle:
            for line in handle:
                for field, pattern in FIELDS.items():
                    match = pattern.match(line.strip())
                    if match:
                        found[field] = match.group(1)
        if set(found) != set(FIELDS) or found["net"] != rail:
            errors.append(f"{log} has no complete IR report of {rail}")
            continue
        try:
            supply = float(found["supply"])
            drop = float(found["drop"])
        except ValueError:
            errors.append(f"{log} has an unreadable figure")
            continue
        if supply < 0.0 or drop < 0.0:
            errors.append(f"{log} gives {drop} V of drop on a {supply} V supply")
            continue
        volts[rail] = (supply, drop)
    supply = max((entry[0] for entry in volts.values()), default=0.0)
    if volts and supply <= 0.0:
        errors.append(f"no supply voltage in {folder}")
        return {}, errors
    drops = {rail: (100.0 * drop / supply, 1000.0 * drop) for rail, (_, drop) in volts.items()}
    return drops, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="ir folder of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="ir folder of the top's sign-off run")
    arguments = parser.parse_args()

    levels = {}
    for level in SHARES:
        folder = getattr(arguments, level)
        drops, errors = read_level(folder)
        result(f"inputs_{level}", not errors, "; ".join(errors) or f"{', '.join(sorted(drops))} in {folder}")
        levels[level] = drops
    if failures:
        finish()

    # ------------------------------------------------------------------------
    # Shares and their sum, rail by rail
    # ------------------------------------------------------------------------
    rails = sorted(set(levels["partition"]) | set(levels["top"]))
    for rail in rails:
        missing = [level for level in SHARES if rail not in levels[level]]
        if missing:
            result(f"sum_{rail}", False, f"{rail} has no drop report at the {' and '.join(missing)}")
            continue
        for level, share in SHARES.items():
            percent, millivolts = levels[level][rail]
            result(f"{level}_{rail}", percent <= share, f"{percent:.4f}% ({millivolts:.3f} mV), share at most {share:.1f}%")
        total = sum(levels[level][rail][0] for level in SHARES)
        result(f"sum_{rail}", total <= TOTAL, f"{total:.4f}% over both levels, at most {TOTAL:.1f}%")
    finish()


if __name__ == "__main__":
    main()
