#!/usr/bin/env python3
# ============================================================================
# partition_scan_enable_open.py : one scan flop held out of shift
# ============================================================================

import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/partition/final/dfe_partition.v"

with open(NETLIST) as handle:
    text = handle.read()

flops = list(re.finditer(r"^ sg13g2_sdfrbpq?_\d (\S+) +\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if not flops:
    sys.exit(f"no scan flop found in {NETLIST}")

# The flop in the middle of the file keeps its chain links, and its scan
# enable is tied low, so it loads its functional input while the rest shift.
flop = flops[len(flops) // 2]
connections, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no scan enable pin")

with open(NETLIST, "w") as handle:
    handle.write(text[:flop.start(2)] + connections + text[flop.end(2):])
print(f"scan enable of {flop.group(1)} tied low in {NETLIST}")
