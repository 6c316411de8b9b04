#!/usr/bin/env python3
"""Structural reader of the flow's Verilog netlists, with scan chain tracing and fault planting."""

import argparse
import re
import sys

TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def canonical(name):
    return re.sub(r"\s+", "", name).lstrip("\\")


def expand(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part))
        return bits
    text = canonical(expression)
    match = RANGE.match(text)
    if match and not text.startswith("1'"):
        base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [text]


def split_pins(text):
    """Named connections of an instance as (pin, expression) pairs."""
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.find("(", start)
        name = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins.append((name, text[open_paren + 1:index]))
        position = index + 1


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        for statement in body.split(";"):
            self._statement(statement)

    def _statement(self, statement):
        match = DECLARATION.match(statement)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = canonical(name)
                if not name:
                    continue
                if msb is None:
                    self.ports[name] = direction
                    self.widths[name] = None
                else:
                    self.widths[name] = (int(msb), int(lsb))
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
            return
        match = ASSIGN.match(statement)
        if match:
            for left, right in zip(expand(match.group(1)), expand(match.group(2))):
                self.union(left, right)
            return
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("wire", "reg", "module", "endmodule"):
            cell, instance, connections = match.groups()
            instance = canonical(instance)
            self.cells[instance] = cell
            self.pins[instance] = {pin: expression for pin, expression in split_pins(connections)}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A port name wins, so that a traced net keeps the name a port is known by
        if first in self.ports:
            self.alias[second] = first
        else:
            self.alias[first] = second


class Design:
    def __init__(self, netlists, models=()):
        self.modules = {}
        self.directions = {}
        for path in list(models) + list(netlists):
            with open(path) as handle:
                text = handle.read()
            for match in MODULE.finditer(text):
                module = Module(match.group(1), match.group(3))
                self.directions[module.name] = (module.ports, module.widths)
                if path in netlists:
                    self.modules[module.name] = module
        for module in self.modules.values():
            self._connect(module)

    def _pin_bits(self, cell, pin, expression):
        bits = expand(expression)
        _, widths = self.directions.get(cell, ({}, {}))
        span = widths.get(pin)
        if span is None and len(bits) == 1:
            return [(pin, bits[0])]
        msb, lsb = span if span is not None else (len(bits) - 1, 0)
        order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
        return [(f"{pin}[{bit}]", net) for bit, net in zip(order, bits)]

    def direction(self, cell, pin_bit):
        ports, _ = self.directions.get(cell, ({}, {}))
        return ports.get(pin_bit)

    def _connect(self, module):
        module.bits = {}
        module.drivers = {}
        module.loads = {}
        for instance, cell in module.cells.items():
            bits = {}
            for pin, expression in module.pins[instance].items():
                for pin_bit, net in self._pin_bits(cell, pin, expression):
                    net = module.find(net)
                    bits[pin_bit] = net
                    if self.direction(cell, pin_bit) == "output":
                        module.drivers[net] = (instance, pin_bit)
                    else:
                        module.loads.setdefault(net, []).append((instance, pin_bit))
            module.bits[instance] = bits
        module.port_of = {}
        for port, direction in module.ports.items():
            net = module.find(port)
            module.port_of.setdefault(net, []).append(port)
            if direction == "input":
                module.drivers.setdefault(net, ("", port))

    def clock_gates_of(self, module, instance):
        """Clock gates between a flop's clock pin and its clock port."""
        gates = []
        net = module.bits[instance].get("CLK")
        while net is not None:
            driver, pin = module.drivers.get(net, (None, None))
            if not driver:
                return gates
            cell = module.cells[driver]
            if CLOCK_GATE.match(cell):
                gates.append(driver)
                net = module.bits[driver].get("CLK")
            elif TRANSPARENT.match(cell):
                net = module.bits[driver].get("A")
            else:
                return gates
        return gates

    def scan_successors(self, module, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in module.loads.get(net, []):
                cell = module.cells[instance]
                if TRANSPARENT.match(cell):
                    stack.append(module.bits[instance]["X"])
                elif pin == "SCD":
                    found.append(("flop", instance, None))
                elif pin.startswith("scan_in[") and cell in self.modules:
                    found.append(("block", instance, int(pin[8:-1])))
            for port in module.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("out", port, int(port[9:-1])))
        return found

    def trace_chain(self, module_name, index):
        """Follow chain index from scan_in to scan_out and count its flops and gated flops."""
        module = self.modules[module_name]
        chain = {"flops": [], "members": 0, "gated": 0, "gates": set(), "end": None, "error": ""}
        net = module.find(f"scan_in[{index}]")
        visited = set()
        while True:
            successors = self.scan_successors(module, net)
            if len(successors) != 1:
                chain["error"] = f"{len(successors)} scan successors after {len(chain['flops'])} flops"
                return chain
            kind, name, bit = successors[0]
            if kind == "out":
                chain["end"] = bit
                if bit != index:
                    chain["error"] = f"ends at scan_out[{bit}]"
                return chain
            if name in visited and kind == "flop":
                chain["error"] = f"loops at {name}"
                return chain
            visited.add(name)
            if kind == "flop":
                chain["flops"].append(name)
                chain["members"] += 1
                gates = self.clock_gates_of(module, name)
                if gates:
                    chain["gated"] += 1
                    chain["gates"].update(gates)
                net = module.bits[name].get("Q")
            else:
                inner = self.trace_chain(module.cells[name], bit)
                if inner["error"]:
                    chain["error"] = f"{name} chain {bit}: {inner['error']}"
                    return chain
                chain["members"] += inner["members"]
                chain["gated"] += inner["gated"]
                chain["gates"].update(f"{name}/{gate}" for gate in inner["gates"])
                net = module.bits[name].get(f"scan_out[{bit}]")
            if net is None:
                chain["error"] = f"{name} has an open output"
                return chain

    def port_driver_flop(self, module_name, port):
        """Flop behind an output port, through buffers."""
        module = self.modules[module_name]
        net = module.find(port)
        while True:
            driver, pin = module.drivers.get(net, (None, None))
            if not driver:
                return None
            cell = module.cells[driver]
            if TRANSPARENT.match(cell):
                net = module.bits[driver]["A"]
            elif pin == "Q" and "RESET_B" in module.bits[driver]:
                return driver
            else:
                return None


# Fault planting on a copy of a netlist
def instance_span(text, instance):
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(escaped(instance)) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"instance {instance} is not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def escaped(instance):
    return instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance + " "


def set_pin(text, instance, pin, expression):
    start, end = instance_span(text, instance)
    block = text[start:end]
    pins = dict(split_pins(block[block.index("(") + 1:]))
    if pin not in pins:
        raise SystemExit(f"{instance} has no pin {pin}")
    old = f".{pin}({pins[pin]})"
    return text[:start] + block.replace(old, f".{pin}({expression})", 1) + text[end:], pins[pin]


def swap_scan_inputs(text, first, second):
    start, end = instance_span(text, first)
    first_net = dict(split_pins(text[start:end][text[start:end].index("(") + 1:]))["SCD"]
    text, second_net = set_pin(text, second, "SCD", first_net)
    text, _ = set_pin(text, first, "SCD", second_net)
    return text


def main():
    parser = argparse.ArgumentParser(description="Tie off the reset of the flop behind an output port, in a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell models that give pin directions")
    args = parser.parse_args()

    design = Design([args.netlist], args.model)
    flop = design.port_driver_flop(args.module, args.port)
    if flop is None:
        sys.exit(f"no flop drives {args.port}")
    with open(args.netlist) as handle:
        text, _ = set_pin(handle.read(), flop, "RESET_B", "1'b1")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"planted fault: {flop} drives {args.port} and has RESET_B tied high")


if __name__ == "__main__":
    main()
