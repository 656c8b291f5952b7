#!/usr/bin/env python3
# ============================================================================
# unit_size.py : synthesized cells and area of each unit
# ============================================================================

import argparse
import collections
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBRARY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBRARIES = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
    for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
]

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
REGISTER = re.compile(r"^\s*(ff|latch)\s*\(")
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


# ----------------------------------------------------------------------------
# Liberty: area and kind of each cell
# ----------------------------------------------------------------------------
# A cell's own area comes before its pins, so the first area after the
# header is taken. Registers carry an ff or latch group, clock gates the
# integrated-cell attribute.
def read_liberty(path, kind=None):
    cells = {}
    name = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = CELL_HEADER.match(line)
            if match:
                name = match.group(1)
                cells[name] = {"area": None, "kind": kind or "logic"}
                continue
            if name is None:
                continue
            match = AREA.match(line)
            if match and cells[name]["area"] is None:
                cells[name]["area"] = float(match.group(1))
            elif not kind and REGISTER.match(line) and cells[name]["kind"] == "logic":
                cells[name]["kind"] = "register"
            elif not kind and CLOCK_GATE.match(line):
                cells[name]["kind"] = "clock gate"
    missing = [cell for cell, data in cells.items() if data["area"] is None]
    if not cells or missing:
        sys.exit(f"{path}: no area for {', '.join(missing) or 'any cell'}")
    return cells


# ----------------------------------------------------------------------------
# Netlist: instances by unit
# ----------------------------------------------------------------------------
# The flat netlist names each cell after its unit (u_name.path). Cells that
# synthesis merged across units carry no path and count as the level's own.
def read_netlist(path, library, level):
    units = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    unknown = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, instance = match.groups()
            if master not in library:
                unknown.add(master)
                continue
            cell = library[master]
            if cell["kind"] in ("macro", "block"):
                macros[master] += 1
                continue
            instance = instance.lstrip("\\")
            unit = instance.split(".")[0] if "." in instance else level
            counts = units[unit]
            counts["cells"] += 1
            counts["area"] += cell["area"]
            counts[cell["kind"]] += 1
            if re.match(r"sg13g2_x(n)?or", master):
                counts["xor"] += 1
    if unknown:
        sys.exit(f"{path}: no Liberty for {', '.join(sorted(unknown))}")
    if not units:
        sys.exit(f"{path}: no cell instances found")
    return units, macros


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def print_table(units, macros, library):
    columns = ["Unit", "Cells", "Registers", "Clock gates", "XOR, XNOR", "Area (um2)", "Share"]
    total = collections.Counter()
    for counts in units.values():
        total.update(counts)

    rows = []
    for unit, counts in sorted(units.items(), key=lambda item: (-item[1]["cells"], item[0])):
        rows.append([f"``{unit}``", f"{counts['cells']:,}", f"{counts['register']:,}",
                     f"{counts['clock gate']:,}", f"{counts['xor']:,}", f"{counts['area']:,.0f}",
                     f"{100.0 * counts['cells'] / total['cells']:.1f}%"])
    rows.append(["Total", f"{total['cells']:,}", f"{total['register']:,}", f"{total['clock gate']:,}",
                 f"{total['xor']:,}", f"{total['area']:,.0f}", "100.0%"])
    # A hardened block's Liberty area is not its outline, so none is given.
    for master, count in sorted(macros.items()):
        area = f"{count * library[master]['area']:,.0f}" if library[master]["kind"] == "macro" else ""
        rows.append([f"{count} x ``{master}``", "", "", "", "", area, ""])

    widths = [max(len(columns[index]), *(len(row[index]) for row in rows)) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    print(rule)
    print(line(columns))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Cells and area of each unit of a synthesized netlist.")
    parser.add_argument("netlist", help="flat hierarchical netlist of synthesis (build/LEVEL/synth/NAME.v)")
    parser.add_argument("--cells", default=CELL_LIBRARY, help="standard-cell Liberty")
    parser.add_argument("--blocks", nargs="*", default=[], help="Liberty of hardened blocks in the netlist")
    arguments = parser.parse_args()

    library = read_liberty(arguments.cells)
    for path in SRAM_LIBRARIES:
        library.update(read_liberty(path, "macro"))
    for path in arguments.blocks:
        library.update(read_liberty(path, "block"))

    level = os.path.splitext(os.path.basename(arguments.netlist))[0]
    units, macros = read_netlist(arguments.netlist, library, level)
    print(f"{arguments.netlist}: cells without macros, areas of the slow-corner Liberty")
    print_table(units, macros, library)


if __name__ == "__main__":
    main()
