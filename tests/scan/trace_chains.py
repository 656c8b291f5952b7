#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chain lengths traced through a netlist
# ============================================================================

import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unreadable text: {skipped.strip()[:40]}")
        position = match.end()
        result.append(match.group(0))
    if text[position:].strip():
        raise NetlistError(f"unreadable text: {text[position:].strip()[:40]}")
    return result


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected}, found {item}")
        self.index += 1
        return item

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in item:
            self.take()
            value = item.split("'")[1][1:]
            return [f"constant_{value[-1]}"]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [f"{name}[{bit}]" for bit in span((high, low))]
        return bit_names(name, module.ranges.get(name))

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                width = self.range()
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    module.ranges[name] = width
                    bits = bit_names(name, width)
                    if item == "input":
                        module.inputs.update(bits)
                    elif item == "output":
                        module.outputs.update(bits)
            elif item == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for left, right in zip(target, source):
                    instance = Instance("assign", f"assign {left}")
                    instance.pins = {"A": [right], "X": [left]}
                    module.instances.append(instance)
            else:
                instance = Instance(item, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def span(width):
    high, low = width
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bit_names(name, width):
    if width is None:
        return [name]
    return [f"{name}[{bit}]" for bit in span(width)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.peek() is not None:
            item = parser.take()
            if item == "module":
                module = parser.module()
                modules[module.name] = module
            elif item not in ("`timescale",):
                raise NetlistError(f"{path}: unexpected {item} outside a module")
    return modules


# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
# A buffer or inverter has one input, one output and one buf or not
# primitive. A scan flop has pins SCD and Q.
def read_cells(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read()
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input\s*(?:\[[^\]]*\])?\s*([\w\s,]+);", body, re.MULTILINE)
        outputs = re.findall(r"^\s*output\s*(?:\[[^\]]*\])?\s*([\w\s,]+);", body, re.MULTILINE)
        inputs = [pin.strip() for group in inputs for pin in group.split(",")]
        outputs = [pin.strip() for group in outputs for pin in group.split(",")]
        function = body.split("specify")[0]
        primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.MULTILINE)
        kind = "logic"
        if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
            kind = "inverter" if primitives == ["not"] else "buffer"
        elif "SCD" in inputs and "Q" in outputs:
            kind = "scan_flop"
        elif "D" in inputs and "CLK" in inputs:
            kind = "plain_flop"
        cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.chains = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if instance.cell in self.modules:
                        pin_bits = bit_names(pin, self.modules[instance.cell].ranges.get(pin))
                        inputs = self.modules[instance.cell].inputs
                    elif instance.cell == "assign":
                        pin_bits, inputs = [pin], {"A"}
                    elif instance.cell in self.cells:
                        pin_bits = [pin] * len(bits)
                        inputs = set(self.cells[instance.cell]["inputs"])
                    else:
                        raise NetlistError(f"{instance.name} is a {instance.cell}, which no file defines")
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits")
                    for pin_bit, net in zip(pin_bits, bits):
                        if pin_bit in inputs:
                            loads.setdefault(net, []).append((instance, pin_bit))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def kind(self, instance):
        if instance.cell == "assign":
            return "buffer"
        if instance.cell in self.modules:
            return "block"
        return self.cells[instance.cell]["kind"]

    def next_stages(self, module, net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        loads = self.loads_of(module)
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, parity = queue.popleft()
            if current in module.outputs and current.startswith("scan_out["):
                found.append(("port", current, None, parity))
            for instance, pin in loads.get(current, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    output = instance.pins["Y" if "Y" in instance.pins else "X"][0]
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, None, parity))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, parity))
        return found

    def trace(self, module, start):
        """Flops, inversion and exit port of the chain that enters at start."""
        key = (module.name, start)
        if key in self.chains:
            return self.chains[key]
        members = []
        inverted = 0
        net = start
        where = start
        while True:
            stages = self.next_stages(module, net)
            if not stages:
                raise NetlistError(f"{module.name}: the chain from {start} ends after {where}")
            if len(stages) > 1:
                names = ", ".join(describe(stage) for stage in stages[:4])
                raise NetlistError(f"{module.name}: the chain from {start} forks after {where} to {names}")
            kind, target, pin, parity = stages[0]
            inverted ^= parity
            if kind == "port":
                self.chains[key] = (members, inverted, target)
                return self.chains[key]
            if kind == "flop":
                members.append(target.name)
                if len(members) > len(module.instances):
                    raise NetlistError(f"{module.name}: the chain from {start} runs in a loop")
                net = target.pins["Q"][0]
                where = target.name
            else:
                block = self.modules[target.cell]
                inner, inner_inverted, exit_bit = self.trace(block, pin)
                members.extend(f"{target.name}/{name}" for name in inner)
                inverted ^= inner_inverted
                exit_pin = exit_bit.split("[")[0]
                position = bit_names(exit_pin, block.ranges.get(exit_pin)).index(exit_bit)
                net = target.pins[exit_pin][position]
                where = f"{target.name}/{exit_bit}"

    def driving_flops(self, module, prefix=""):
        """Flops without a scan input whose outputs drive a net."""
        loads = self.loads_of(module)
        names = []
        for instance in module.instances:
            kind = self.kind(instance)
            if kind == "plain_flop":
                outputs = self.cells[instance.cell]["outputs"]
                nets = [net for pin in outputs for net in instance.pins.get(pin, [])]
                if any(net in loads or net in module.outputs for net in nets):
                    names.append(prefix + instance.name)
            elif kind == "block":
                names.extend(self.driving_flops(self.modules[instance.cell], f"{prefix}{instance.name}/"))
        return names

    def flops(self, module, prefix="", kind="scan_flop"):
        names = []
        for instance in module.instances:
            if self.kind(instance) == kind:
                names.append(prefix + instance.name)
            elif self.kind(instance) == "block":
                names.extend(self.flops(self.modules[instance.cell], f"{prefix}{instance.name}/", kind))
        return names


def describe(stage):
    kind, target, pin, parity = stage
    if kind == "port":
        return target
    if kind == "block":
        return f"{target.name}/{pin}"
    return target.name


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, action="append", help="Verilog models of kit cells and macros")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--members", help="file for the flops of each chain in shift order")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        design = Design(read_modules(arguments.netlists), read_cells(arguments.cells))
        if arguments.top not in design.modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        top = design.modules[arguments.top]
        rows = []
        on_chains = set()
        for chain in range(arguments.chains):
            members, inverted, exit_bit = design.trace(top, f"scan_in[{chain}]")
            if exit_bit != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} leaves on {exit_bit}")
            if not members:
                raise NetlistError(f"chain {chain} holds no flop")
            repeated = on_chains.intersection(members)
            if repeated:
                raise NetlistError(f"chain {chain} passes {sorted(repeated)[0]}, which another chain holds")
            on_chains.update(members)
            rows.append((chain, members, inverted))
        off_chains = sorted(set(design.flops(top)) - on_chains)
        if off_chains:
            raise NetlistError(f"{len(off_chains)} scan flops lie on no chain, such as {off_chains[0]}")
        plain = design.flops(top, kind="plain_flop")
        driving = design.driving_flops(top)
    except NetlistError as error:
        print(f"SCAN FAIL tracing: {error}")
        return 1

    with open(arguments.output, "w") as table:
        table.write(f"# {arguments.top}: chain, length, inverted, first flop, last flop\n")
        for chain, members, inverted in rows:
            table.write(f"{chain} {len(members)} {inverted} {members[0]} {members[-1]}\n")
    if arguments.members:
        with open(arguments.members, "w") as listing:
            for chain, members, inverted in rows:
                listing.write(f"chain {chain}: {len(members)} flops\n")
                listing.writelines(f"  {name}\n" for name in members)
    for chain, members, inverted in rows:
        print(f"chain {chain:2d}  length {len(members):5d}  inverted {inverted}  {members[0]} .. {members[-1]}")
    print(f"{len(on_chains)} scan flops of {arguments.top} on {arguments.chains} chains")
    if plain:
        spares = sum(1 for name in plain if name.split("/")[-1].startswith("spare_"))
        unused = sum(1 for name in plain if name.split("/")[-1].startswith("spare_") and name not in driving)
        print(f"{len(plain)} flops without a scan input outside the chains, {spares} of them spare flops,"
              f" {unused} of those unused")
    # A spare flop that a metal-only revision put to use holds state that no
    # chain reaches, so each one is named.
    for name in driving:
        print(f"flop without a scan input in use: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
