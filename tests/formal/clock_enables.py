#!/usr/bin/env python3
# ============================================================================
# clock_enables.py : gated registers as enabled registers, for proofs
# ============================================================================

import json
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def rewrite(module, gate_cell):
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    # Clock gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != gate_cell:
            continue
        ports = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells["$enable$" + name] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1",
                           "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": ports["GATE"], "B": ports["SCE"], "Y": [enable]},
        }
        gates[ports["GCLK"][0]] = (ports["CLK"], enable)
        del cells[name]

    # Registers behind them
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if clock is None or clock[0] not in gates:
            continue
        if cell["type"] not in ENABLED:
            sys.exit(f"clock_enables: {name} is a {cell['type']} behind a clock gate")
        clock_bits, enable = gates[clock[0]]
        cell["type"] = ENABLED[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = clock_bits
        cell["connections"]["EN"] = [enable]

    # Nothing else may read a gated clock
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"clock_enables: {name}.{port} reads a gated clock")
    for port_name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            sys.exit(f"clock_enables: output {port_name} is a gated clock")
    return len(gates)


# clock_enables.py GATE_CELL IN.json OUT.json
def main():
    gate_cell, source, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    count = 0
    for module in design["modules"].values():
        if "cells" in module and not module.get("attributes", {}).get("blackbox"):
            count += rewrite(module, gate_cell)
    if count == 0:
        sys.exit("clock_enables: no clock gate found")
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"clock_enables: {count} clock gates turned into register enables")


if __name__ == "__main__":
    main()
