#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py : pin, supply and clock tables for the integration notes
# ============================================================================

import argparse
import re
import sys

EDGES = ["west", "south", "east", "north"]


def fail(text):
    print(f"handoff_tables: {text}", file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{first}" if first == last else f"{last}:{first}" for first, last in runs)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size[1]), float(size[2])
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            fail(f"{path}: pin {name} has no direction or shape")
        pins.append((name, direction[1], use[1] if use else "SIGNAL", shapes))
    if not pins:
        fail(f"{path}: no pins")
    return width, height, pins


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    if x1 <= 0.005:
        return "west", (y1 + y2) / 2
    if x2 >= width - 0.005:
        return "east", (y1 + y2) / 2
    if y1 <= 0.005:
        return "south", (x1 + x2) / 2
    if y2 >= height - 0.005:
        return "north", (x1 + x2) / 2
    return None, None


def pin_table(width, height, pins, gap):
    # Pins of one port on one edge and layer form a group, split where two
    # neighbours lie more than gap apart.
    found = {}
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (bus[1], int(bus[2])) if bus else (name, None)
        for shape in shapes:
            edge, place = edge_of(shape, width, height)
            if edge is None:
                fail(f"pin {name} does not touch an edge")
            found.setdefault((edge, port, shape[0], direction.lower()), []).append((place, bit))
    rows = []
    for (edge, port, layer, direction), places in found.items():
        places.sort()
        groups = [[places[0]]]
        for place in places[1:]:
            if place[0] - groups[-1][-1][0] > gap:
                groups.append([])
            groups[-1].append(place)
        for group in groups:
            first, last = group[0][0], group[-1][0]
            rows.append((EDGES.index(edge), first, edge, f"``{port}``", bit_ranges([bit for _, bit in group]),
                         direction, layer, f"{first:,.2f}" if first == last else f"{first:,.2f} to {last:,.2f}"))
    rows.sort()
    return table(["Edge", "Port", "Bits", "Dir", "Layer", "Position (um)"], [row[2:] for row in rows])


def supply_table(pins):
    # Straps of one net, layer, width and length form a row.
    rows = []
    for name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, x1, y1, x2, y2 in shapes:
            if y2 - y1 > x2 - x1:
                key = (layer, "vertical", round(x2 - x1, 3), round(y1, 2), round(y2, 2))
                straps.setdefault(key, []).append(x1)
            else:
                key = (layer, "horizontal", round(y2 - y1, 3), round(x1, 2), round(x2, 2))
                straps.setdefault(key, []).append(y1)
        for (layer, way, strap, start, end), places in sorted(straps.items(), key=lambda item: min(item[1])):
            places.sort()
            pitches = {round(b - a, 3) for a, b in zip(places, places[1:])}
            pitch = f"{pitches.pop():g}" if len(pitches) == 1 else ("" if not pitches else "varies")
            rows.append((name, layer, way, len(places), f"{strap:g}", pitch,
                         f"{places[0]:,.2f} to {places[-1] + strap:,.2f}", f"{start:,.2f} to {end:,.2f}"))
    return table(["Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Across (um)", "Along (um)"], rows)


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in the Liberty file")


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for (x1, y1), (x2, y2) in zip(zip(points, values), zip(points[1:], values[1:])):
        if at <= x2:
            return y1 + (y2 - y1) * (at - x1) / (x2 - x1)
    return values[-1]


def insertion(path, clock, transition):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        index = re.search(r'index_1\("([^"]+)"\)', block(text, match.end() - 1))
        if index:
            templates[match[1]] = [float(value) for value in index[1].split(",")]
    pin = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(clock), text)
    if not pin:
        fail(f"{path}: no pin {clock}")
    body = block(text, pin.end() - 1)
    found = {}
    for match in re.finditer(r"timing\(\)\s*\{", body):
        timing = block(body, match.end() - 1)
        kind = re.search(r"timing_type\s*:\s*(\w+)_clock_tree_path", timing)
        rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', timing)
        if kind and rise:
            values = [float(value) for value in rise[2].split(",")]
            found[kind[1]] = interpolate(templates[rise[1]], values, transition)
    if set(found) != {"min", "max"}:
        fail(f"{path}: {clock} has no min and max clock tree path")
    return found["min"], found["max"]


def clock_table(libraries, clocks, transition):
    rows = []
    for clock in clocks:
        for library in libraries:
            corner = re.search(r"_(slow|typ|fast)\.lib$", library)
            if not corner:
                fail(f"{library}: no corner in the name")
            low, high = insertion(library, clock, transition)
            rows.append((f"``{clock}``", corner[1], f"{low:.3f}", f"{high:.3f}"))
    return table(["Clock pin", "Corner", "Earliest (ns)", "Latest (ns)"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="*", default=["clk_core", "clk_link"])
    parser.add_argument("--transition", type=float, default=0.1)
    parser.add_argument("--gap", type=float, default=20.0)
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.liberty:
        fail("give --lef, --liberty or both")
    if arguments.lef:
        width, height, pins = read_lef(arguments.lef)
        print(f"Pins of {arguments.lef} ({width:,.2f} x {height:,.2f} um):\n")
        print(pin_table(width, height, pins, arguments.gap) + "\n")
        print(supply_table(pins) + "\n")
    if arguments.liberty:
        print(f"Clock insertion at {arguments.transition} ns input transition, rising edge:\n")
        print(clock_table(arguments.liberty, arguments.clocks, arguments.transition))


if __name__ == "__main__":
    main()
