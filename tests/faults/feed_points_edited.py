#!/usr/bin/env python3
# ============================================================================
# feed_points_edited.py : one partition feed point moved by hand
# ============================================================================

import re
import sys

POINTS = sys.argv[1] if len(sys.argv) > 1 else "signoff/dfe_partition.power.toml"

with open(POINTS) as handle:
    text = handle.read()

# The first VDD point moves 1 um up, off its strap crossing. The file still
# validates, so only the comparison with the generator can find it.
match = re.search(r'sources\.VDD = \[\s*\["TopMetal1", ([0-9.]+), ([0-9.]+)\]', text)
if not match:
    sys.exit(f"no VDD point found in {POINTS}")
moved = f"{float(match.group(2)) + 1.0:.2f}"

with open(POINTS, "w") as handle:
    handle.write(text[:match.start(2)] + moved + text[match.end(2):])
print(f"VDD point {match.group(1)} {match.group(2)} moved to {match.group(1)} {moved} in {POINTS}")
