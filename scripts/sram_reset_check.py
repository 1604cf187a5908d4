#!/usr/bin/env python3
"""No asynchronous reset in the fan-in of the kernel SRAMs' pins, from a netlist of the top."""

import argparse
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_x_check import ROOT  # noqa: E402
from scan_flush import CheckFailed, read_module  # noqa: E402

# SRAMs that keep their contents through a core reset (Specification,
# Resets), by cell and instance. The partition's banks hold only tile
# samples, which a reset discards, and are inside the partition's block.
# Any other instance of these cells in the netlist fails the check until it
# is listed here or given a rule of its own.
RETAINED = {
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": (
        "u_kernel_store.u_kernel0.u_macro",
        "u_kernel_store.u_kernel1.u_macro",
    ),
}

PROGRAM = "sram_reset_check"


# Liberty reading

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\r?\n|/\*.*?\*/) |
    (?P<string>"(?:[^"\\]|\\.)*") |
    (?P<symbol>[(){}:;,]) |
    (?P<word>[^\s(){}:;,"\\]+) |
    (?P<other>.)
""", re.X | re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


def liberty_tokens(path):
    text = Path(path).read_text(errors="replace")
    items = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckFailed(f"{path}:{line}: cannot read {value!r}")
        if kind != "space":
            items.append((kind, value.strip('"') if kind == "string" else value, line))
        line += value.count("\n")
    return items


def read_liberty(path):
    items = liberty_tokens(path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(position, symbols):
        if position >= len(items) or items[position][1] not in symbols:
            found = items[position][1] if position < len(items) else "the end of the file"
            line = items[min(position, len(items) - 1)][2]
            raise CheckFailed(f"{path}:{line}: expected {' or '.join(symbols)}, found {found!r}")

    while index < len(items):
        kind, value, line = items[index]
        if value == "}" and kind == "symbol":
            if len(stack) == 1:
                raise CheckFailed(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise CheckFailed(f"{path}:{line}: expected a name, found {value!r}")
        expect(index + 1, (":", "("))
        if items[index + 1][1] == ":":
            if index + 2 >= len(items) or items[index + 2][0] not in ("word", "string"):
                raise CheckFailed(f"{path}:{line}: attribute {value} has no value")
            stack[-1].attributes[value] = items[index + 2][1]
            # The SRAM views end some attributes at the line's end without a semicolon
            if index + 3 < len(items) and items[index + 3][2] > items[index + 2][2] and items[index + 3][1] != ";":
                index += 3
                continue
            expect(index + 3, (";",))
            index += 4
            continue
        # A bus bit range such as A_ADDR[9:0] is one argument
        arguments = [""]
        position = index + 2
        while position < len(items) and items[position][1] != ")":
            token = items[position]
            if token[1] == ",":
                arguments.append("")
            elif token[0] == "symbol" and token[1] != ":":
                raise CheckFailed(f"{path}:{token[2]}: unexpected {token[1]!r} in {value}")
            else:
                arguments[-1] += token[1]
            position += 1
        arguments = [argument for argument in arguments if argument]
        expect(position, (")",))
        expect(position + 1, ("{", ";"))
        if items[position + 1][1] == "{":
            group = Group(value, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
        index = position + 2
    if len(stack) != 1:
        raise CheckFailed(f"{path}: {stack[-1].kind} ({', '.join(stack[-1].arguments)}) is not closed")
    return root


class Cell:
    """Pin directions, clocks and sequential behaviour of one Liberty cell.
    A bus pin is kept bit by bit, in the order that a Verilog concatenation
    lists them."""

    def __init__(self, group, types):
        self.name = group.arguments[0]
        self.bits = {}
        self.direction = {}
        self.clocks = set()
        self.power = {pin.arguments[0] for pin in group.children("pg_pin")}
        local_types = {item.arguments[0]: item for item in group.children("type")}
        for pin in group.children("pin", "bus"):
            name = pin.arguments[0]
            direction = pin.attribute("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise CheckFailed(f"cell {self.name}: pin {name} has no direction")
            if pin.kind == "bus":
                kind = local_types.get(pin.attribute("bus_type")) or types.get(pin.attribute("bus_type"))
                if kind is None:
                    raise CheckFailed(f"cell {self.name}: bus {name} has no known bus_type")
                first = int(kind.attribute("bit_from"))
                last = int(kind.attribute("bit_to"))
                step = -1 if first > last else 1
                self.bits[name] = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            else:
                self.bits[name] = [name]
            self.direction[name] = direction
            if pin.attribute("clock") == "true":
                self.clocks.add(name)

        # Asynchronous pins are those named by the clear and preset of the
        # cell's own storage groups. The test_cell groups of the scan flops
        # repeat them for the scan view only.
        storage = group.children("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")
        self.sequential = bool(storage)
        self.asynchronous = set()
        for element in storage:
            for attribute in ("clear", "preset"):
                expression = element.attribute(attribute)
                if expression is None:
                    continue
                named = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) & set(self.bits)
                if not named:
                    raise CheckFailed(f"cell {self.name}: {attribute} names no pin ({expression})")
                self.asynchronous |= named

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def read_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckFailed(f"Liberty file missing: {path}")
        libraries = read_liberty(path).children("library")
        if len(libraries) != 1:
            raise CheckFailed(f"{path}: expected one library group, found {len(libraries)}")
        library = libraries[0]
        types = {item.arguments[0]: item for item in library.children("type")}
        found = library.children("cell")
        if not found:
            raise CheckFailed(f"{path}: no cells")
        for group in found:
            cells[group.arguments[0]] = Cell(group, types)
    return cells


# Netlist graph

def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, module, cells, opaque_cells):
        self.module = module
        self.cells = cells
        self.instances = {}
        self.drivers = defaultdict(list)
        self.opaque = defaultdict(list)

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers[bit].append(("port", bit))

        for cell_name, name, pins in module.instances:
            self.instances[plain(name)] = (cell_name, name, pins)
            cell = cells.get(cell_name)
            if cell is None:
                if cell_name not in opaque_cells:
                    raise CheckFailed(f"cell {cell_name} of instance {name} is in no Liberty file")
                for pin, bits in pins.items():
                    for bit in bits:
                        self.opaque[bit].append((name, cell_name, pin))
                continue
            for pin, bits in pins.items():
                if pin in cell.power:
                    continue
                if pin not in cell.bits:
                    raise CheckFailed(f"instance {name}: cell {cell_name} has no pin {pin}")
                if bits and len(bits) != len(cell.bits[pin]):
                    raise CheckFailed(f"instance {name}: pin {pin} has {len(cell.bits[pin])} bits, "
                                      f"{len(bits)} connected")
                if cell.direction[pin] == "output":
                    for bit in bits:
                        self.drivers[bit].append(("cell", name, pin))

        for left, right in module.assigns:
            self.drivers[left].append(("assign", right))

    def port_bits(self, port):
        width = self.module.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def pin_bits(self, name, pin):
        """(pin bit, net) pairs of one pin of an instance."""
        cell_name, _, pins = self.instances[name]
        return list(zip(self.cells[cell_name].bits[pin], pins.get(pin, [])))


# Fan-in walk

CONSTANTS = ("1'b0", "1'b1")


class Walk:
    """Combinational fan-in of one net, back to sequential cells, ports and
    constants. Each net keeps the step that reached it first, so that a
    source's path to the start can be read back."""

    def __init__(self, netlist, start):
        self.netlist = netlist
        self.reached_by = {start: None}
        self.registers = []
        self.ports = []
        self.problems = []
        frontier = [start]
        while frontier:
            net = frontier.pop()
            for source in self.sources(net):
                if source not in self.reached_by:
                    self.reached_by[source] = net
                    frontier.append(source)

    def sources(self, net):
        if net in CONSTANTS:
            return []
        if net.startswith("1'b"):
            self.problems.append((net, f"the constant {net}"))
            return []
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            self.problems.append((net, f"{len(drivers)} drivers"))
            return []
        if not drivers:
            opaque = self.netlist.opaque.get(net)
            if opaque:
                name, cell_name, pin = opaque[0]
                self.problems.append((net, f"{name}/{pin}, a pin of {cell_name}, which no Liberty file describes"))
            else:
                self.problems.append((net, "a net without a driver"))
            return []
        driver = drivers[0]
        if driver[0] == "port":
            self.ports.append((driver[1], net))
            return []
        if driver[0] == "assign":
            return [driver[1]]
        _, name, pin = driver
        cell_name, _, pins = self.netlist.instances[plain(name)]
        cell = self.netlist.cells[cell_name]
        if cell.sequential:
            self.registers.append((name, net))
            return []
        found = []
        for input_pin in cell.inputs():
            bits = pins.get(input_pin, [])
            if not bits:
                self.problems.append((net, f"{name}/{input_pin} ({cell_name}) is unconnected"))
            found += bits
        return found

    def constant(self):
        return not (self.registers or self.ports or self.problems)

    def path(self, net):
        """Instances from a source net to the start, as name (cell)."""
        steps = []
        while net is not None:
            driver = self.netlist.drivers.get(net, [])
            if driver and driver[0][0] == "cell":
                name = driver[0][1]
                steps.append(f"{plain(name)} ({self.netlist.instances[plain(name)][0]})")
            elif driver and driver[0][0] == "port":
                steps.append(f"port {net}")
            net = self.reached_by[net]
        return " -> ".join(steps)


def reset_ports(design):
    ports = [design["reset"]["port"]] + [item["port"] for item in design.get("more_resets", [])]
    if not all(ports):
        raise CheckFailed("design.json names a reset without a port")
    return set(ports)


def port_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def retained_instances(netlist):
    targets = []
    for cell_name, names in RETAINED.items():
        if cell_name not in netlist.cells:
            raise CheckFailed(f"cell {cell_name} is in no Liberty file")
        placed = {plain(name) for cell, name, _ in netlist.module.instances if cell == cell_name}
        for name in names:
            if name not in placed:
                raise CheckFailed(f"no instance {name} of {cell_name} in the netlist")
        unnamed = sorted(placed - set(names))
        if unnamed:
            raise CheckFailed(f"instances of {cell_name} that no rule names: {' '.join(unnamed[:4])}")
        targets += [(name, cell_name) for name in names]
    return targets


class Check:
    def __init__(self, netlist, resets):
        self.netlist = netlist
        self.resets = resets
        self.findings = []
        self.pins = 0
        self.bits = 0
        self.registers = {}
        self.reset_walks = {}

        # every input of each retained SRAM but its clocks
        for name, cell_name in retained_instances(netlist):
            cell = netlist.cells[cell_name]
            for pin in cell.inputs():
                if pin in cell.clocks:
                    continue
                connected = netlist.pin_bits(name, pin)
                self.pins += 1
                if not connected:
                    self.findings.append((f"{name}/{pin}", pin, "the pin is unconnected", ""))
                    continue
                for pin_bit, net in connected:
                    self.bits += 1
                    self.walk_pin(f"{name}/{pin_bit}", net)

    def walk_pin(self, label, net):
        walk = Walk(self.netlist, net)
        for net_reached, problem in walk.problems:
            self.findings.append((label, net_reached, problem, walk.path(net_reached)))
        for port, net_reached in walk.ports:
            if port_name(port) in self.resets:
                self.findings.append((label, port, "a reset port reached without a register between",
                                      walk.path(net_reached)))
        for register, net_reached in walk.registers:
            if register not in self.registers:
                self.registers[register] = self.asynchronous_inputs(register)
            for problem in self.registers[register]:
                self.findings.append((label, plain(register), problem, walk.path(net_reached)))

    def asynchronous_inputs(self, register):
        """Clear and preset pins of a register that are not tied off."""
        cell_name, _, pins = self.netlist.instances[plain(register)]
        problems = []
        for pin in sorted(self.netlist.cells[cell_name].asynchronous):
            bits = pins.get(pin, [])
            if not bits:
                problems.append(f"{pin} of {cell_name} is unconnected")
                continue
            if bits[0] not in self.reset_walks:
                self.reset_walks[bits[0]] = Walk(self.netlist, bits[0])
            walk = self.reset_walks[bits[0]]
            if walk.constant():
                continue
            origins = [f"port {port}" for port, _ in walk.ports if port_name(port) in self.resets]
            origins += [plain(name) for name, _ in walk.registers]
            origins += [f"port {port}" for port, _ in walk.ports if port_name(port) not in self.resets]
            origins += [f"{net} ({problem})" for net, problem in walk.problems]
            listed = ", ".join(origins[:3]) + (f" and {len(origins) - 3} more" if len(origins) > 3 else "")
            problems.append(f"{pin} of {cell_name} comes from {listed}, not a constant")
        return problems


def main():
    parser = argparse.ArgumentParser(description="Asynchronous resets at the pins of the retained SRAMs")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell and SRAM Liberty files")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    args = parser.parse_args()

    start = time.monotonic()
    try:
        design = json.loads(Path(args.design).read_text())
        resets = reset_ports(design)
        netlist_path = Path(args.netlist)
        if not netlist_path.is_file():
            raise CheckFailed(f"netlist missing: {netlist_path}")
        cells = read_cells(args.liberty)
        try:
            module = read_module(netlist_path, design["top"])
        except CheckFailed as error:
            raise CheckFailed(f"cannot read {netlist_path} ({error})")
        netlist = Netlist(module, cells, set(design.get("macros", [])))
        result = Check(netlist, resets)
    except CheckFailed as error:
        print(f"SRAM RESET FAIL {error}")
        sys.exit(1)
    except (OSError, KeyError, ValueError) as error:
        print(f"SRAM RESET FAIL {type(error).__name__}: {error}")
        sys.exit(1)

    elapsed = time.monotonic() - start
    srams = sum(len(names) for names in RETAINED.values())
    walked = f"{len(result.registers)} registers walked in {elapsed:.1f} s, {netlist_path}"
    if result.findings:
        for label, source, problem, path in result.findings:
            print(f"{PROGRAM}: {label} from {source}: {problem}" + (f"; path {path} -> {label}" if path else ""))
        failed = len({label for label, _, _, _ in result.findings})
        sources = sorted({source for _, source, _, _ in result.findings})
        listed = " ".join(sources[:8]) + (f" and {len(sources) - 8} more" if len(sources) > 8 else "")
        print(f"SRAM RESET FAIL an asynchronous reset reaches {failed} of {result.bits} pin bits, from {listed}; "
              f"{result.pins} pins of {srams} kernel SRAMs, {walked}")
        sys.exit(1)
    print(f"SRAM RESET PASS no asynchronous reset reaches {result.pins} pins ({result.bits} bits) "
          f"of {srams} kernel SRAMs; {walked}")


if __name__ == "__main__":
    main()
