#!/usr/bin/env python3
# ============================================================================
# free_products.py : multipliers of a miter as free, consistent values
# ============================================================================

import json
import sys


def parameter(value):
    return format(value, "032b")


# free_products.py MITER IN.json OUT.json
#
# The gold product becomes a free value, and the gate product equals it
# whenever both copies present the same operands. Every multiplier is such
# a function, so a proof on the result holds for the real multipliers.
def main():
    top, source, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    pairs = sorted(name for name, cell in cells.items()
                   if cell["type"] == "$mul" and "gold." in name)
    if not pairs:
        sys.exit("free_products: no multiplier found")

    for index, gold_name in enumerate(pairs):
        gate_name = gold_name.replace("gold.", "gate.", 1)
        gold = cells.pop(gold_name)
        gate = cells.pop(gate_name)
        width = len(gold["connections"]["Y"])
        first = new_bits(width)
        second = new_bits(width)
        same = new_bits(1)
        for name, bits in ((f"product{index}_first", first), (f"product{index}_second", second)):
            module["ports"][name] = {"direction": "input", "bits": bits}
            module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

        operands_gold = gold["connections"]["A"] + gold["connections"]["B"]
        operands_gate = gate["connections"]["A"] + gate["connections"]["B"]
        cells[f"$free_products$same{index}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0),
                           "A_WIDTH": parameter(len(operands_gold)),
                           "B_WIDTH": parameter(len(operands_gate)), "Y_WIDTH": parameter(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": operands_gold, "B": operands_gate, "Y": same},
        }
        cells[f"$free_products$gold{index}"] = {
            "hide_name": 1, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(width), "Y_WIDTH": parameter(width)},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": first, "Y": gold["connections"]["Y"]},
        }
        cells[f"$free_products$gate{index}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": parameter(width)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": second, "B": first, "S": same, "Y": gate["connections"]["Y"]},
        }

    if any(cell["type"] == "$mul" for cell in cells.values()):
        sys.exit("free_products: a multiplier has no partner")
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"free_products: {len(pairs)} multiplier pairs replaced")


if __name__ == "__main__":
    main()
