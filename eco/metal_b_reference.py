#!/usr/bin/env python3
# ============================================================================
# metal_b_reference.py : reference netlist with one unit taken anew
# ============================================================================
"""Splice one unit of a revision's synthesis into the base's flat netlist.

Synthesis draws the cells of every unit anew on any change of the text, so
the revision's reference takes only the changed unit from the revision's
run and every other unit from the base's run of the same text. Both runs
write their kept units as modules (SYNTH_UNITS_NETLIST); the base's flat
netlist is the flow's. A unit's ports are joined to the nets of the base's
top, and a port that synthesis added (_portN_) to the base net that carries
the same signal, found by tracing both tops through buffers and inverters.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def module_text(text, name):
    match = re.search(r"^module %s\b.*?^endmodule" % re.escape(name), text, re.S | re.M)
    if not match:
        sys.exit("FAIL  reference module %s is missing" % name)
    return match.group(0)


def declarations(text):
    widths = {}
    for kind, width, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*(.*?);", text, re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = high - low + 1
        for name in names.split(","):
            widths[name.strip()] = (kind, size)
    return widths


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in expression[1:-1].split(","):
            result.extend(bits(part, widths))
        return result
    kind, size = widths.get(expression, ("wire", 1))
    if size > 1 and not expression.startswith("\\") and "[" not in expression:
        return ["%s[%d]" % (expression, index) for index in range(size - 1, -1, -1)]
    return [expression]


def cells(text):
    body = text.split(";", 1)[1]
    found = []
    for cell, name, pins in CELL.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        found.append((cell, name.strip(), [(pin, value.strip()) for pin, value in PIN.findall(pins)]))
    return found


def escaped(name):
    return name if name.startswith("\\") else "\\" + name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instance_ports(top_cells, module_widths, instance):
    for cell, name, pins in top_cells:
        if plain(name) == instance:
            mapping = {}
            for pin, value in pins:
                port_bits = bits(pin, module_widths)
                nets = bits(value, {})
                if len(port_bits) != len(nets):
                    sys.exit("FAIL  reference port %s of %s has %d bits and %d nets"
                             % (pin, instance, len(port_bits), len(nets)))
                mapping.update(zip(port_bits, nets))
            return mapping
    sys.exit("FAIL  reference instance %s is missing" % instance)


def trace(top_cells, net, modules):
    """Source of a net through buffers and inverters, with its polarity."""
    drivers = {}
    for cell, name, pins in top_cells:
        for pin, value in pins:
            if cell in modules:
                if modules[cell].get(pin, ("input", 1))[0] != "output":
                    continue
            elif pin not in OUTPUTS:
                continue
            for bit in bits(value, {}):
                drivers.setdefault(bit, (cell, name, pins, pin))
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return (net, inverted)
        cell, name, pins, pin = drivers[net]
        if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            inverted ^= cell.startswith("sg13g2_inv")
            net = dict(pins)["A"]
            continue
        if re.match(r"sg13g2_tie(lo|hi)$", cell):
            return (("constant", cell.endswith("hi")), inverted)
        return ((cell, plain(name), pin), inverted)
    sys.exit("FAIL  reference buffer chain too long at %s" % net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-flat", required=True)
    parser.add_argument("--base-units", required=True)
    parser.add_argument("--revision-units", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--top", default="dfe_top")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    flat = open(options.base_flat).read()
    units = {side: open(path).read() for side, path in
             (("base", options.base_units), ("revision", options.revision_units))}
    tops = {side: module_text(text, options.top) for side, text in units.items()}
    top_cells = {side: cells(text) for side, text in tops.items()}
    unit = {side: module_text(text, options.module) for side, text in units.items()}
    unit_widths = {side: declarations(text) for side, text in unit.items()}
    modules = {side: {name: declarations(module_text(text, name))
                      for name in re.findall(r"^module (\w+)", text, re.M) if name != options.top}
               for side, text in units.items()}

    # Ports of the unit in both runs
    ports = {side: instance_ports(top_cells[side], unit_widths[side], options.instance) for side in units}
    if set(ports["base"]) != set(ports["revision"]):
        extra = sorted(set(ports["base"]) ^ set(ports["revision"]))
        sys.exit("FAIL  reference the unit's ports differ between the runs: %s" % ", ".join(extra))

    # Nets of the base's top for each port of the revision's unit
    sources = {}
    for port, net in ports["base"].items():
        sources.setdefault(trace(top_cells["base"], net, modules["base"]), port)
    joined = {}
    for port, net in ports["revision"].items():
        if port.startswith("_port"):
            source = trace(top_cells["revision"], net, modules["revision"])
            if isinstance(source[0], tuple) and source[0][0] == options.module:
                sys.exit("FAIL  reference added port %s is driven by the unit itself" % port)
            match = sources.get(source)
            if match is None:
                match = next((p for p, n in ports["base"].items() if trace(top_cells["base"], n, modules["base"])[0] == source[0]
                              and trace(top_cells["base"], n, modules["base"])[1] == source[1]), None)
            if match is None:
                sys.exit("FAIL  reference added port %s carries %s, which no port of the base's unit carries"
                         % (port, source))
            joined[port] = ports["base"][match]
            print("reference: added port %s joined to %s, as the base's %s" % (port, joined[port], match))
        else:
            joined[port] = ports["base"][port]

    # The unit's cells, flattened as synthesis flattens them
    prefix = options.instance + "."
    unit_cells = cells(unit["revision"])
    internal = set()
    lines = []
    for cell, name, pins in unit_cells:
        connections = []
        for pin, value in pins:
            nets = bits(value, unit_widths["revision"])
            mapped = []
            for net in nets:
                if net in joined:
                    mapped.append(joined[net])
                else:
                    flat_net = escaped(prefix + plain(net)) + " "
                    internal.add(flat_net)
                    mapped.append(flat_net)
            if len(mapped) != 1:
                sys.exit("FAIL  reference pin %s of %s has %d nets" % (pin, name, len(mapped)))
            connections.append("    .%s(%s)" % (pin, mapped[0]))
        lines.append("  %s %s  (\n%s\n  );" % (cell, escaped(prefix + plain(name)), ",\n".join(connections)))

    # The base's cells and wires of the unit give way
    kept = []
    removed = 0
    for block in re.split(r"(?<=;)\n", flat):
        match = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", block)
        if match and match.group(1) not in ("module",) and plain(match.group(2)).startswith(prefix):
            removed += 1
            continue
        wire = re.match(r"^\s*wire\s+(\\\S+)\s*;$", block)
        if wire and plain(wire.group(1)).startswith(prefix):
            continue
        kept.append(block)
    text = "\n".join(kept)
    end = text.rindex("endmodule")
    wires = "".join("  wire %s;\n" % net for net in sorted(internal))
    first_cell = re.search(r"^\s*sg13g2_", text, re.M).start()
    text = text[:first_cell] + wires + text[first_cell:end] + "\n".join(lines) + "\n" + text[end:]
    with open(options.out, "w") as out:
        out.write(text)
    print("reference: %d cells of %s taken from the base, %d from the revision, %d internal nets"
          % (removed, options.instance, len(unit_cells), len(internal)))


if __name__ == "__main__":
    main()
