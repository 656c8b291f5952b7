#!/usr/bin/env python3
# ============================================================================
# outline_check.py : die outline of a DEF against the frozen outline
# ============================================================================
"""Compare the DIEAREA of a DEF with a width and height in um.

Prints one PASS or FAIL line and exits 1 on a mismatch, a missing file or a
DEF without a rectangular DIEAREA.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("width", type=float)
parser.add_argument("height", type=float)
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    print(f"FAIL  inputs  {error}")
    sys.exit(1)

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not area:
    print(f"FAIL  inputs  no UNITS or rectangular DIEAREA in {args.def_file}")
    sys.exit(1)

scale = int(units.group(1))
x0, y0, x1, y1 = (int(value) for value in area.groups())
width = (x1 - x0) / scale
height = (y1 - y0) / scale

# Equal to the database unit
matches = abs(width - args.width) * scale < 0.5 and abs(height - args.height) * scale < 0.5
verdict = "PASS" if matches else "FAIL"
print(f"{verdict}  outline  {width:.2f} x {height:.2f} um "
      f"(frozen {args.width:.2f} x {args.height:.2f} um) in {args.def_file}")
sys.exit(0 if matches else 1)
