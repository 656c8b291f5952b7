#!/usr/bin/env python3
# ============================================================================
# metal_register_outside.py : a changed register outside the revised bits
# ============================================================================

import json
import sys

REPORT = sys.argv[1] if len(sys.argv) > 1 else "build/partition_m8_metal/compare/equivalence_base/report.json"

with open(REPORT) as handle:
    report = json.load(handle)

# Bit 1 of the port register is added as one more differing point, as if
# the reference had changed a second bit of the path length.
point = "u_result_output.result_data[1]$_DFF_PN0_:data"
diagnosis = report["diagnosis"]
diagnosis["failing"].append({"golden": point, "candidate": point, "values": [0, 1], "leaves": {}})
diagnosis["failing_found"] += 1

with open(REPORT, "w") as handle:
    json.dump(report, handle)
print(f"{point} added to the differing points of {REPORT}")
