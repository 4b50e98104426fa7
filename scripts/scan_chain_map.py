#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chain_map.py  Scan cells of the top netlist in chain order
# ----------------------------------------------------------------------------
"""Trace every scan chain of the top's final netlist, with the tile's final
netlist below it, from scan_out back to scan_in. Each scan cell is written
with the RTL name of its output and with the inversions between the cell
and the chain's ports."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
SCAN_CELL = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
MACRO = "fakeregfile_64x64"


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


# ============================================================================
# Netlist reading
# ============================================================================
def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"^\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    if position + 2 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    if token in module.vectors:
        msb, lsb = module.vectors[token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 1
    return [token], position + 1


def parse_instance(statement, module):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 3 or tokens[2] != "(":
        raise ValueError(f"{module.name}: unparsed statement '{statement.strip()[:80]}'")
    cell, name = tokens[0], tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError(f"{module.name}: unparsed connection in '{name}'")
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == ")":
            pins[pin] = []
            position += 1
            continue
        bits, position = parse_expression(tokens, position, module)
        if tokens[position] != ")":
            raise ValueError(f"{module.name}: unparsed connection {pin} in '{name}'")
        pins[pin] = bits
        position += 1
    return cell, name, pins


def read_netlist(path, modules):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    for match in MODULE.finditer(text):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in (part.strip() for part in names.split(",")):
                    if msb is not None:
                        module.vectors[name] = (int(msb), int(lsb))
                    if kind == "wire":
                        continue
                    if msb is None:
                        module.directions[name] = kind
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        for index in range(int(msb), int(lsb) + step, step):
                            module.directions[f"{name}[{index}]"] = kind
                continue
            if re.match(r"^\s*assign\b", statement):
                tokens = TOKEN.findall(statement)[1:]
                left, position = parse_expression(tokens, 0, module)
                if tokens[position] != "=":
                    raise ValueError(f"{module.name}: unparsed assign '{statement.strip()}'")
                right, _ = parse_expression(tokens, position + 1, module)
                module.assigns.extend(zip(left, right))
                continue
            module.instances.append(parse_instance(statement, module))
        modules[module.name] = module


def read_cell_directions(path):
    directions = {}
    with open(path) as stream:
        text = stream.read()
    for match in MODULE.finditer(text):
        pins = {}
        for kind, name in re.findall(r"^\s*(input|output)\s*(?:\[[^]]*\])?\s*(\w+)\s*;", match.group(3), re.M):
            pins[name] = kind
        directions[match.group(1)] = pins
    return directions


# ============================================================================
# Chain tracing
# ============================================================================
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for net, direction in module.directions.items():
            if direction == "input":
                drivers[net] = ("port", net)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell in self.modules:
                directions = self.modules[cell].directions
                for pin, bits in pins.items():
                    port_bits = self.port_bits(self.modules[cell], pin, len(bits))
                    for port_bit, bit in zip(port_bits, bits):
                        if directions.get(port_bit) == "output":
                            drivers[bit] = ("instance", index, port_bit)
            elif cell in self.cells:
                for pin, bits in pins.items():
                    if self.cells[cell].get(pin) == "output" and bits:
                        drivers[bits[0]] = ("instance", index, pin)
        self.drivers[module.name] = drivers
        return drivers

    @staticmethod
    def port_bits(module, port, width):
        if port in module.vectors:
            msb, lsb = module.vectors[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        if width != 1:
            raise ValueError(f"{module.name}: port {port} is not a vector")
        return [port]

    # Steps from the output port back to an input port: ('cell', name) or
    # ('invert',). Returns the steps and the input port bit reached.
    def trace(self, module, output_bit):
        key = (module.name, output_bit)
        if key in self.cache:
            return self.cache[key]
        drivers = self.driver_map(module)
        steps = []
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"{module.name}: loop at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise ValueError(f"{module.name}: net {net} has no driver on the chain from {output_bit}")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, index, pin = driver
            cell, name, pins = module.instances[index]
            if cell in self.modules:
                sub_steps, sub_input = self.trace(self.modules[cell], pin)
                steps.extend(("cell", f"{name}/{step[1]}") if step[0] == "cell" else step for step in sub_steps)
                port, bit = re.match(r"^(.*?)(?:\[(\d+)\])?$", sub_input).groups()
                bits = pins[port]
                width = len(bits)
                port_bits = self.port_bits(self.modules[cell], port, width)
                net = bits[port_bits.index(sub_input)]
            elif SCAN_CELL.match(cell) and pin == "QN":
                steps.append(("cell", name))
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                steps.append(("invert",))
                net = pins["A"][0]
            else:
                raise ValueError(f"{module.name}: chain from {output_bit} passes {cell} {name}")
        self.cache[key] = (steps, net)
        return steps, net

    # The input port that a clock pin's net comes from, through the clock
    # tree's buffers, inverters and clock gates
    def clock_source(self, module, net):
        drivers = self.driver_map(module)
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise ValueError(f"{module.name}: clock net {net} has no driver")
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, pins = module.instances[driver[1]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                raise ValueError(f"{module.name}: clock net {net} driven by {cell} {name}")


# ============================================================================
# RTL names
# ============================================================================
# The tile's names use / between instances. Both levels then read as the
# RTL's hierarchical name of the flop's output, with its bit index.
def rtl_name(path):
    return ".".join(re.sub(r"\$_\w+$", "", part) for part in path.split("/"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top final netlist")
    parser.add_argument("--tile", required=True, help="tile final netlist")
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--chains", type=int, default=72)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    read_netlist(arguments.tile, modules)
    read_netlist(arguments.top, modules)
    if "hsr_top" not in modules or "hsr_tile" not in modules:
        sys.exit("scan_chain_map: hsr_top or hsr_tile missing")
    tracer = Tracer(modules, read_cell_directions(arguments.cells))
    top = modules["hsr_top"]

    scan_cells = {name for cell, name, _ in top.instances if SCAN_CELL.match(cell)}
    for cell, name, _ in top.instances:
        if cell == "hsr_tile":
            scan_cells |= {f"{name}/{sub}" for sub_cell, sub, _ in modules["hsr_tile"].instances
                           if SCAN_CELL.match(sub_cell)}

    rows = []
    placed = set()
    for chain in range(arguments.chains):
        steps, start = tracer.trace(top, f"scan_out[{chain}]")
        if start != f"scan_in[{chain}]":
            sys.exit(f"scan_chain_map: chain {chain} starts at {start}")
        steps.reverse()
        parity = 0
        members = []
        for step in steps:
            if step[0] == "invert":
                parity ^= 1
                continue
            members.append((step[1], parity))
            parity ^= 1
        for position, (name, load_parity) in enumerate(members):
            if name in placed:
                sys.exit(f"scan_chain_map: {name} on two chains")
            placed.add(name)
            rows.append((chain, position, name, load_parity, parity ^ load_parity, rtl_name(name)))

    missing = scan_cells - placed
    if missing:
        sys.exit(f"scan_chain_map: {len(missing)} scan cells on no chain, first {sorted(missing)[0]}")

    # Flops off the chains and macros
    plain = []
    macros = []
    for cell, name, pins in top.instances:
        if PLAIN_FLOP.match(cell):
            clock = tracer.clock_source(top, pins["CLK"][0])
            plain.append((name, clock, rtl_name(name)))
        elif cell == MACRO:
            macros.append(name)
        elif cell == "hsr_tile":
            for sub_cell, sub, _ in modules["hsr_tile"].instances:
                if PLAIN_FLOP.match(sub_cell) or sub_cell == MACRO:
                    sys.exit(f"scan_chain_map: {name}/{sub} is a {sub_cell} inside the tile")

    with open(arguments.out, "w") as stream:
        stream.write("# Written by scripts/scan_chain_map.py\n")
        stream.write("# scan   chain position cell load_parity unload_parity rtl_name\n")
        stream.write("# plain  cell clock rtl_name\n")
        stream.write("# macro  instance\n")
        for row in rows:
            stream.write("\t".join(("scan",) + tuple(str(field) for field in row)) + "\n")
        for row in plain:
            stream.write("\t".join(("plain",) + tuple(str(field) for field in row)) + "\n")
        for name in macros:
            stream.write(f"macro\t{name}\n")
    print(f"scan_chain_map: {len(rows)} scan cells on {arguments.chains} chains, "
          f"{len(plain)} flops off the chains, {len(macros)} macros")


if __name__ == "__main__":
    main()
