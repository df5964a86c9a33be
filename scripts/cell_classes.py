#!/usr/bin/env python3
"""Added cells by class, and hold buffers by path."""

import argparse
import collections
import gzip
import json
import os
import re
import sys
import time

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
KIT_LIBS = [f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}"
            for vt in ("RVT", "LVT", "SLVT")
            for group, date, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                        ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
                                        ("SEQ", "220123", ""))]
SRAM_LIB = f"{PLATFORM}/lib/NLDM/fakeram_256x64.lib"
TILE_LIB = "build/flow/mxu_tile/final_views/mxu_tile_SS.lib"
TILE_LEF = "build/flow/mxu_tile/final_views/mxu_tile.lef"
SRAM_LEF = f"{PLATFORM}/lef/fakeram_256x64.lef"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONE_LIMIT = 400
LINK_SPAN = 100.0
STARTED = time.time()


class NetlistError(Exception):
    pass


def progress(message):
    print(f"cell_classes: {message} ({time.time() - STARTED:.0f} s)", flush=True)


# Pin directions, buses, functions and state from Liberty

LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|type|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|^\s*(direction|bus_type|bit_from|bit_to|clock|function|clock_gating_integrated_cell|clock_gate_out_pin)'
    r'\s*:\s*"?([^;"]*)"?\s*;', re.M)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            text = file.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    types = {}
    cell = None
    pin = None
    type_name = None
    for match in LIBERTY_ITEM.finditer(text):
        group, name, key, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"pins": {}, "buses": {}, "state": None, "clocks": set(),
                                           "functions": {}, "library": os.path.basename(path)})
            pin = None
        elif group == "type":
            type_name = name
            types[name] = {}
        elif group == "bus" and cell is not None:
            pin = ("bus", name)
            cell["buses"][name] = {}
        elif group == "pin" and cell is not None:
            pin = None if "[" in name else ("pin", name)
        elif group in ("ff", "latch") and cell is not None:
            cell["state"] = group
        elif group == "statetable" and cell is not None and cell["state"] is None:
            cell["state"] = "statetable"
        elif key in ("bit_from", "bit_to") and type_name is not None:
            types[type_name][key] = int(value)
        elif key == "clock_gating_integrated_cell" and cell is not None:
            cell["state"] = "clock_gate"
        elif pin is None or cell is None:
            continue
        elif key == "direction":
            kind, pin_name = pin
            if kind == "pin":
                cell["pins"][pin_name] = value.strip()
            else:
                cell["buses"][pin_name]["direction"] = value.strip()
        elif key == "bus_type":
            cell["buses"][pin[1]]["type"] = value.strip()
        elif key == "clock" and value.strip() == "true":
            cell["clocks"].add(pin[1])
        elif key == "function":
            cell["functions"][pin[1]] = value.strip()
    # Resolve bus widths from their types
    for cell in cells.values():
        for name, bus in cell["buses"].items():
            if "range" in bus:
                continue
            bus_type = types.get(bus.get("type"))
            if not bus_type or "bit_from" not in bus_type or "direction" not in bus:
                raise NetlistError(f"{path}: bus {name} has no width or direction")
            bus["range"] = (bus_type["bit_from"], bus_type["bit_to"])


def bit_range(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def cell_kind(cell):
    functions = cell["functions"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if cell["state"] in ("ff", "latch", "clock_gate"):
        return cell["state"]
    if len(functions) == 1 and len(inputs) == 1 and not cell["buses"]:
        function = next(iter(functions.values())).replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
            return "inverter"
    if not inputs and functions:
        return "constant"
    return "logic"


# Verilog netlist of one module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def fail(self, index, message):
        count = 0
        for line_number, line in enumerate(self.text.split("\n"), 1):
            count += len(TOKEN.findall(line))
            if count > index:
                raise NetlistError(f"{self.path}:{line_number}: {message}: {line.strip()[:120]}")
        raise NetlistError(f"{self.path}: {message} at the end of the file")

    def parse(self):
        try:
            with open(self.path) as file:
                text = file.read()
        except OSError as error:
            raise NetlistError(f"cannot read {self.path}: {error}")
        self.text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text)
        tokens = TOKEN.findall(self.text)
        try:
            self.read_tokens(tokens)
        except IndexError:
            raise NetlistError(f"{self.path}: the netlist ends inside a statement")

    def read_tokens(self, tokens):
        position = 0

        def expect(value):
            nonlocal position
            if position >= len(tokens) or tokens[position] != value:
                self.fail(position, f"expected '{value}'")
            position += 1

        def identifier():
            nonlocal position
            if position >= len(tokens) or not re.match(r"\\|[A-Za-z_]", tokens[position]):
                self.fail(position, "expected a name")
            position += 1
            return tokens[position - 1]

        def number():
            nonlocal position
            if position >= len(tokens) or not tokens[position].isdigit():
                self.fail(position, "expected a number")
            position += 1
            return int(tokens[position - 1])

        def declared_range():
            nonlocal position
            if tokens[position] != "[":
                return None
            position += 1
            first = number()
            expect(":")
            last = number()
            expect("]")
            return first, last

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                if tokens[position].isdigit() and tokens[position + 1] == "{":
                    count = number()
                    inner = expression()
                    expect("}")
                    return ("repeat", count, inner)
                parts = [expression()]
                while tokens[position] == ",":
                    position += 1
                    parts.append(expression())
                expect("}")
                return ("concat", parts)
            if "'" in token:
                position += 1
                return ("constant", token)
            name = identifier()
            if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
                position += 1
                first = number()
                last = first
                if tokens[position] == ":":
                    position += 1
                    last = number()
                expect("]")
                return ("select", name, first, last)
            return ("name", name)

        if not tokens:
            raise NetlistError(f"{self.path}: empty netlist")
        expect("module")
        self.name = identifier()
        expect("(")
        header = []
        while tokens[position] != ")":
            header.append(identifier())
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        while True:
            if position >= len(tokens):
                self.fail(position, "no endmodule")
            token = tokens[position]
            start = position
            position += 1
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                if tokens[position] in ("wire", "reg"):
                    position += 1
                bits = declared_range()
                while True:
                    name = identifier()
                    if bits:
                        self.vectors[name] = bits
                    if token != "wire":
                        self.ports[name] = token
                    if tokens[position] != ",":
                        break
                    position += 1
                expect(";")
            elif token == "assign":
                while True:
                    target = expression()
                    expect("=")
                    self.assigns.append((target, expression(), start))
                    if tokens[position] != ",":
                        break
                    position += 1
                expect(";")
            elif re.match(r"[A-Za-z_\\]", token):
                master = token
                if tokens[position] == "#":
                    self.fail(position, "parameters on an instance are not read")
                name = identifier().lstrip("\\")
                expect("(")
                pins = []
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        self.fail(position, "only named pin connections are read")
                    position += 1
                    pin = identifier()
                    expect("(")
                    value = None if tokens[position] == ")" else expression()
                    expect(")")
                    pins.append((pin, value))
                    if tokens[position] == ",":
                        position += 1
                    elif tokens[position] != ")":
                        self.fail(position, "expected ',' or ')' between pins")
                expect(")")
                expect(";")
                if name in self.instances:
                    self.fail(start, f"instance {name} is declared twice")
                self.instances[name] = (master, pins, start)
            else:
                self.fail(start, "statement not understood")
        if position != len(tokens):
            self.fail(position, "text after endmodule")
        undeclared = [name for name in header if name not in self.ports]
        if undeclared or len(header) != len(self.ports):
            raise NetlistError(f"{self.path}: module ports and port declarations differ ({undeclared[:3]})")

    def bits(self, value):
        kind = value[0]
        if kind == "constant":
            width = re.match(r"(\d*)'", value[1]).group(1)
            return [None] * int(width or 1)
        if kind == "name":
            name = value[1]
            if re.match(r"\\[A-Za-z_][\w$]*$", name):
                name = name[1:]
            if name in self.vectors:
                return [f"{name}[{index}]" for index in bit_range(*self.vectors[name])]
            return [name]
        if kind == "select":
            return [f"{value[1]}[{index}]" for index in bit_range(value[2], value[3])]
        if kind == "concat":
            return [bit for part in value[1] for bit in self.bits(part)]
        return self.bits(value[2]) * value[1]

    def port_bits(self):
        for name, direction in self.ports.items():
            for bit in self.bits(("name", name)):
                yield bit, direction


# Connectivity of the flat netlist

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.master = {}
        self.kind = {}
        self.pins = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.port_nets = {}
        self.build()

    def build(self):
        netlist = self.netlist
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                alias[bit] = alias.get(alias[bit], alias[bit])
                bit = alias[bit]
            return bit

        for target, source, start in netlist.assigns:
            targets = netlist.bits(target)
            sources = netlist.bits(source)
            if len(targets) != len(sources):
                netlist.fail(start, "assignment of unequal widths")
            for left, right in zip(targets, sources):
                if left is not None and right is not None and find(left) != find(right):
                    alias[find(left)] = find(right)

        for bit, direction in netlist.port_bits():
            net = find(bit)
            self.port_nets[bit] = net
            if direction == "input":
                self.drivers[net].append(("port", bit))
            elif direction == "output":
                self.loads[net].append(("port", bit))
            else:
                raise NetlistError(f"{netlist.path}: port {bit} is {direction}, which is not read")

        for name, (master, pins, start) in netlist.instances.items():
            self.master[name] = master
            cell = self.cells.get(master)
            if cell is None:
                if pins or not PHYSICAL.match(master):
                    netlist.fail(start, f"no library gives the pins of {master}")
                self.kind[name] = "physical"
                continue
            self.kind[name] = cell_kind(cell)
            connections = {}
            for pin, value in pins:
                if pin in cell["pins"]:
                    names = [pin]
                    direction = cell["pins"][pin]
                elif pin in cell["buses"]:
                    bus = cell["buses"][pin]
                    names = [f"{pin}[{index}]" for index in bit_range(*bus["range"])]
                    direction = bus["direction"]
                else:
                    netlist.fail(start, f"{master} has no pin {pin} in its library")
                if value is None:
                    continue
                bits = netlist.bits(value)
                if len(bits) != len(names):
                    netlist.fail(start, f"pin {pin} of {name} has {len(names)} bits, {len(bits)} connected")
                for pin_bit, bit in zip(names, bits):
                    if bit is None:
                        continue
                    net = find(bit)
                    connections[pin_bit] = net
                    if direction == "output":
                        self.drivers[net].append((name, pin_bit))
                    elif direction == "input":
                        self.loads[net].append((name, pin_bit))
                    else:
                        netlist.fail(start, f"pin {pin} of {master} is {direction}, which is not read")
            self.pins[name] = connections
        crowded = [net for net, drivers in self.drivers.items() if len(drivers) > 1]
        if crowded:
            raise NetlistError(f"{netlist.path}: {len(crowded)} nets have more than one driver, such as {crowded[0]}")
        self.inputs = {name: [pin for pin in pins if self.direction(name, pin) == "input"]
                       for name, pins in self.pins.items()}

    def direction(self, instance, pin):
        cell = self.cells[self.master[instance]]
        base = pin.split("[")[0]
        if pin in cell["pins"]:
            return cell["pins"][pin]
        return cell["buses"][base]["direction"]

    def input_net(self, instance):
        pins = [pin for pin in self.inputs.get(instance, ())]
        return self.pins[instance][pins[0]] if len(pins) == 1 else None

    def output_nets(self, instance):
        return [net for pin, net in self.pins.get(instance, {}).items() if self.direction(instance, pin) == "output"]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None


# Cells added since synthesis, by class

CLASSES = [
    ("tap cells", r"^(TAP_|PHY_EDGE_ROW_)"),
    ("tie cells", r"master:^TIE(HI|LO)"),
    ("fill", r"^FILLER_"),
    ("clock tree", r"^(clkbuf_|clkload|leaf_split_\d)"),
    ("port buffers", r"^(port_buffer|input|output)\d+$"),
    ("link and span buffers", r"^(long_link_fanout_|long_link_|span_repeater_)\d+$"),
    ("scan lockup latches", r"^scan_chain\d+_lockup"),
    ("setup repair", r"^(rebuffer|split|remap|clone)\d+$"),
    ("design repair", r"^(load_slew|max_length|fanout|wire)\d+$"),
    ("hold repair", r"^hold\d+$"),
]


def clock_nets(design, clock_ports):
    """Nets from the clock ports through buffers, inverters and clock gates."""
    found = {}
    queue = [(design.port_nets[port], port) for port in clock_ports if port in design.port_nets]
    while queue:
        net, clock = queue.pop()
        if net in found:
            continue
        found[net] = clock
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            kind = design.kind[instance]
            gate = kind == "clock_gate" and pin in design.cells[design.master[instance]]["clocks"]
            if kind in ("buffer", "inverter") or gate:
                for output in design.output_nets(instance):
                    queue.append((output, clock))
    return found


def span(design, net, places):
    """Least north to south extent of a net: macros count by their whole height."""
    heights = places.get("heights", {})
    ranges = []
    for instance, pin in design.drivers.get(net, []) + design.loads.get(net, []):
        key = f"port:{pin}" if instance == "port" else instance
        if key not in places:
            continue
        y = places[key][1]
        ranges.append((y, y + heights.get(instance, 0.0)))
    if len(ranges) < 2:
        return None
    return max(0.0, max(low for low, _ in ranges) - min(high for _, high in ranges))


def port_reached(design, instance, limit=12):
    """A top port on the buffer's input or output, directly or through other buffers."""
    net = design.input_net(instance)
    for _ in range(limit):
        driver = design.driver(net)
        if driver is None:
            break
        if driver[0] == "port":
            return True
        if design.kind[driver[0]] not in ("buffer", "inverter"):
            break
        net = design.input_net(driver[0])
    nets = design.output_nets(instance)
    for _ in range(limit):
        if len(nets) != 1:
            return False
        loads = design.loads.get(nets[0], [])
        if any(load[0] == "port" for load in loads):
            return True
        if len(loads) != 1 or design.kind[loads[0][0]] not in ("buffer", "inverter"):
            return False
        nets = design.output_nets(loads[0][0])
    return False


def check_cell(class_name, design, instance, clocks, places, scan_lockup):
    """Whether the connections fit the class that the name gives."""
    kind = design.kind[instance]
    on_clock = any(net in clocks for net in design.pins.get(instance, {}).values())
    if class_name in ("tap cells", "fill"):
        return kind == "physical" and not design.pins.get(instance)
    if class_name == "tie cells":
        return kind == "constant" and not on_clock
    if class_name == "clock tree":
        return kind in ("buffer", "inverter") and design.input_net(instance) in clocks
    if class_name == "port buffers":
        return kind in ("buffer", "inverter") and not on_clock and port_reached(design, instance)
    if class_name == "link and span buffers":
        if kind != "buffer" or on_clock:
            return False
        if not places:
            return True
        # A span repeater halves its span
        spans = [span(design, net, places) for net in [design.input_net(instance)] + design.output_nets(instance)]
        least = LINK_SPAN / 2 if instance.startswith("span_repeater_") else LINK_SPAN
        return max(value or 0 for value in spans) >= least
    if class_name == "scan lockup latches":
        return kind == "latch" and scan_lockup(instance)
    if class_name in ("setup repair", "design repair"):
        return kind != "physical" and not on_clock
    if class_name == "hold repair":
        return kind == "buffer" and not on_clock and len(design.output_nets(instance)) == 1
    return True


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            file = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        with file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    places = {}
    sources = {}
    heights = {}
    scale = 1000.0
    section = None
    pending = ""
    try:
        file = open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    with file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[0] != "-":
                    raise NetlistError(f"{path}: {section} line not understood: {' '.join(words)[:120]}")
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    sources[name] = words[words.index("SOURCE") + 1] if "SOURCE" in words else "none"
                    if words[2] in sizes:
                        width, height = sizes[words[2]]
                        heights[name] = width if words[-2] in ("E", "W", "FE", "FW") else height
                else:
                    name = f"port:{name}"
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        places[name] = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)
    if not sources:
        raise NetlistError(f"{path}: no COMPONENTS section")
    places["heights"] = heights
    return places, sources


# Hold buffer chains and their paths

class Paths:
    def __init__(self, design, tile_master, sram_master, lockups, clocks):
        self.design = design
        self.tile_master = tile_master
        self.sram_master = sram_master
        self.lockups = lockups
        self.clocks = clocks

    def point(self, instance, pin):
        design = self.design
        if instance == "port":
            return ("port", pin)
        master = design.master[instance]
        kind = design.kind[instance]
        if master == self.tile_master:
            return ("tile", f"{instance}/{pin}")
        if master == self.sram_master:
            return ("sram", f"{instance}/{pin}")
        if instance in self.lockups:
            return ("lockup", f"{instance}/{pin}")
        if kind in ("ff", "latch"):
            return (kind, f"{instance}/{pin}")
        if kind == "constant":
            return ("constant", f"{instance}/{pin}")
        return None

    def sources(self, net):
        """Start points of the cone behind a net: ports, macro pins and registers."""
        found = set()
        seen = set()
        queue = [net]
        while queue and len(seen) < CONE_LIMIT:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.clocks:
                found.add(("clock", net))
                continue
            drivers = self.design.drivers.get(net, [])
            if not drivers:
                found.add(("undriven", net))
            for instance, pin in drivers:
                point = self.point(instance, pin)
                if point:
                    found.add(point)
                else:
                    queue.extend(self.design.pins[instance][input] for input in self.design.inputs[instance])
        if queue:
            found.add(("cone limit", f"more than {CONE_LIMIT} pins"))
        return found

    def sinks(self, loads):
        """End points in front of the loads: ports, macro pins and register pins."""
        found = set()
        seen = set()
        queue = list(loads)
        while queue and len(seen) < CONE_LIMIT:
            instance, pin = queue.pop()
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            point = self.point(instance, pin)
            if point:
                found.add(point)
                continue
            for net in self.design.output_nets(instance):
                queue.extend(self.design.loads.get(net, []))
        if queue:
            found.add(("cone limit", f"more than {CONE_LIMIT} pins"))
        return found


HOLD_CLASSES = ["input ports", "output ports", "top to tile", "tile to top", "pass-through", "shift paths",
                "SRAM pins", "top to top", "other"]
SCAN_PORT = re.compile(r"^scan_(in|out)\[")
TILE_SCAN = re.compile(r"/scan_(in|out)\[")


def hold_class(starts, ends):
    start_kinds = {kind for kind, _ in starts}
    end_kinds = {kind for kind, _ in ends}
    shift = (any(kind == "lockup" for kind in start_kinds | end_kinds)
             or any(kind == "ff" and name.endswith("/SI") for kind, name in ends)
             or any(kind == "tile" and TILE_SCAN.search(name) for kind, name in starts | ends)
             or any(kind == "port" and SCAN_PORT.match(name) for kind, name in starts | ends))
    if shift:
        return "shift paths"
    if any(kind == "sram" for kind, name in ends):
        return "SRAM pins"
    if start_kinds == {"port"} and end_kinds == {"port"}:
        return "pass-through"
    if start_kinds == {"tile"} and end_kinds == {"tile"}:
        return "pass-through"
    if "port" in start_kinds:
        return "input ports"
    if "tile" in end_kinds:
        return "top to tile"
    if "tile" in start_kinds:
        return "tile to top"
    if "port" in end_kinds:
        return "output ports"
    if start_kinds <= {"ff", "latch", "constant"} and end_kinds <= {"ff", "latch"} and end_kinds:
        return "top to top"
    return "other"


def group_of(kind, name):
    if kind == "port":
        return re.sub(r"\[\d+\]$", "", name)
    if kind in ("tile", "sram"):
        instance, pin = name.split("/", 1)
        owner = instance if kind == "tile" else "sram"
        return owner + "/" + re.sub(r"\[\d+\]$", "", pin)
    return re.split(r"[.\[$/]", name)[0]


def groups(points, limit=3):
    names = sorted({group_of(kind, name) for kind, name in points})
    return "+".join(names[:limit]) + ("+..." if len(names) > limit else "")


def describe(points, limit=2):
    names = sorted(name for _, name in points)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def hold_chains(design, holds, paths, places):
    """Chains of hold buffers, each from one driver to its loads."""
    hold_set = set(holds)
    chains = []
    for root in sorted(holds):
        driver = design.driver(design.input_net(root))
        if driver and driver[0] in hold_set:
            continue
        members = []
        loads = []
        queue = [root]
        while queue:
            buffer = queue.pop()
            members.append(buffer)
            for net in design.output_nets(buffer):
                for load in design.loads.get(net, []):
                    if load[0] in hold_set and design.input_net(load[0]) == net:
                        queue.append(load[0])
                    else:
                        loads.append(load)
        input_net = design.input_net(root)
        starts = paths.sources(input_net)
        ends = paths.sinks(loads)
        chain = {
            "driver": "/".join(driver) if driver else None,
            "buffers": sorted(members),
            "masters": collections.Counter(design.master[name] for name in members),
            "loads": sorted(f"{instance}/{pin}" for instance, pin in loads),
            "starts": sorted(f"{kind}:{name}" for kind, name in starts),
            "ends": sorted(f"{kind}:{name}" for kind, name in ends),
            "class": hold_class(starts, ends),
            "summary": f"{describe(starts)} -> {describe(ends)}",
            "groups": f"{groups(starts)} -> {groups(ends)}",
        }
        if places:
            chain["buffer_places"] = [places.get(name) for name in chain["buffers"]]
        chains.append(chain)
    covered = sum(len(chain["buffers"]) for chain in chains)
    if covered != len(holds):
        raise NetlistError(f"hold chains cover {covered} of {len(holds)} hold buffers: a loop of hold buffers")
    return chains


# Reports

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stage netlist written by the router, or the synthesized one")
    parser.add_argument("--synth", help="synthesized netlist to compare with (default: 1_synth.v beside the netlist)")
    parser.add_argument("--def", dest="def_file", help="DEF of the same stage, for places and insertion sources")
    parser.add_argument("--tile-lib", default=TILE_LIB)
    parser.add_argument("--tile-lef", default=TILE_LEF)
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file")
    parser.add_argument("--clocks", default="clk,pclk,tck", help="clock ports")
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        run(args)
    except NetlistError as error:
        print(f"cell_classes: FAIL: {error}", flush=True)
        sys.exit(1)


def run(args):
    synth_path = args.synth or os.path.join(os.path.dirname(args.netlist) or ".", "1_synth.v")

    # Read the libraries
    cells = {}
    libraries = KIT_LIBS + [SRAM_LIB, args.tile_lib] + args.liberty
    progress(f"reading {len(libraries)} Liberty files")
    for path in libraries:
        read_liberty(path, cells)
    tile_master = "mxu_tile"
    sram_master = "fakeram_256x64"
    for master in (tile_master, sram_master):
        if master not in cells:
            raise NetlistError(f"no library gives the cell {master}")
    progress(f"{len(cells)} cells in the libraries")

    # Read the netlists
    progress(f"reading {args.netlist}")
    stage = Netlist(args.netlist)
    design = Design(stage, cells)
    progress(f"{len(stage.instances)} instances, {len(design.drivers) + len(design.loads)} net ends")
    if os.path.abspath(synth_path) == os.path.abspath(args.netlist):
        synth = stage
    else:
        progress(f"reading {synth_path}")
        synth = Netlist(synth_path)
        Design(synth, cells)
    if synth.name != stage.name:
        raise NetlistError(f"{synth_path} holds {synth.name}, {args.netlist} holds {stage.name}")
    places = {}
    sources = {}
    if args.def_file:
        progress(f"reading {args.def_file}")
        places, sources = read_def(args.def_file, macro_sizes([args.tile_lef, SRAM_LEF]))
        missing = [name for name in stage.instances if name not in sources]
        extra = [name for name in sources if name not in stage.instances]
        if missing or extra:
            raise NetlistError(f"{args.def_file} is not of the same stage: {len(missing)} instances not in it "
                               f"({missing[:3]}), {len(extra)} more in it ({extra[:3]})")

    # Compare with synthesis
    added = [name for name in stage.instances if name not in synth.instances]
    removed = [name for name in synth.instances if name not in stage.instances]
    changed = collections.Counter()
    for name, (master, _, _) in stage.instances.items():
        if name in synth.instances and synth.instances[name][0] != master:
            before = synth.instances[name][0]
            swap = before.startswith("DFFHQN") and master.startswith("SDFH")
            changed["scan flop swap" if swap else "sized or threshold changed"] += 1
    progress(f"{len(added)} cells added and {len(removed)} removed since synthesis")

    # Find clock nets and the scan lockup latches
    clock_ports = args.clocks.split(",")
    clocks = clock_nets(design, clock_ports)
    lockups = {name for name in added if design.kind[name] == "latch"}

    def scan_lockup(instance):
        data = design.pins[instance].get("D")
        output = design.pins[instance].get("Q")
        paths = Paths(design, tile_master, sram_master, set(), clocks)
        before = paths.sources(data)
        after = paths.sinks(design.loads.get(output, []))
        comes = any(kind == "port" and SCAN_PORT.match(name) or kind == "ff" and name.endswith("/QN")
                    or kind == "tile" and TILE_SCAN.search(name) for kind, name in before)
        goes = any(kind == "ff" and name.endswith("/SI") or kind == "tile" and TILE_SCAN.search(name)
                   or kind == "port" and SCAN_PORT.match(name) for kind, name in after)
        return comes and goes

    # Classify the added cells by name, then check their connections
    classes = collections.OrderedDict((name, {"cells": 0, "checked": 0, "failed": [], "masters": collections.Counter(),
                                              "sources": collections.Counter()}) for name, _ in CLASSES)
    unclassified = []
    member = {}
    for name in added:
        for class_name, pattern in CLASSES:
            if pattern.startswith("master:"):
                found = re.match(pattern[7:], design.master[name])
            else:
                found = re.match(pattern, name)
            if found:
                entry = classes[class_name]
                entry["cells"] += 1
                entry["masters"][re.sub(r"_ASAP7_75t_\w+$", "", design.master[name])] += 1
                if sources:
                    entry["sources"][sources[name]] += 1
                if check_cell(class_name, design, name, clocks, places, scan_lockup):
                    entry["checked"] += 1
                else:
                    entry["failed"].append(name)
                member[name] = class_name
                break
        else:
            unclassified.append(name)
    progress(f"{len(added) - len(unclassified)} added cells classed, {len(unclassified)} in no class")

    # Find added cells by their connections alone
    unnamed = collections.OrderedDict()
    unnamed["on clock nets"] = [name for name in added if member.get(name) != "clock tree"
                                and design.kind[name] in ("buffer", "inverter") and design.input_net(name) in clocks]
    unnamed["latches"] = [name for name in added if design.kind[name] == "latch" and
                          member.get(name) != "scan lockup latches"]
    unnamed["buffers next to a port"] = [name for name in added if member.get(name) not in ("port buffers",)
                                         and design.kind[name] in ("buffer", "inverter")
                                         and design.input_net(name) not in clocks
                                         and port_reached(design, name, limit=1)]

    # Trace the hold buffer chains
    holds = [name for name in added if member.get(name) == "hold repair"]
    progress(f"tracing {len(holds)} hold buffers")
    paths = Paths(design, tile_master, sram_master, lockups, clocks)
    chains = hold_chains(design, holds, paths, places)
    by_class = collections.OrderedDict((name, {"buffers": 0, "chains": 0, "examples": [],
                                               "summaries": collections.Counter(),
                                               "groups": collections.Counter()}) for name in HOLD_CLASSES)
    for chain in sorted(chains, key=lambda chain: (-len(chain["buffers"]), chain["buffers"][0])):
        entry = by_class[chain["class"]]
        entry["buffers"] += len(chain["buffers"])
        entry["chains"] += 1
        if len(entry["examples"]) < args.examples:
            entry["examples"].append(chain)
        start_kinds = sorted({text.split(":")[0] for text in chain["starts"]})
        end_kinds = sorted({text.split(":")[0] for text in chain["ends"]})
        entry["summaries"][f"{'+'.join(start_kinds)} -> {'+'.join(end_kinds)}"] += 1
        entry["groups"][chain["groups"]] += len(chain["buffers"])
    progress(f"{len(chains)} hold chains traced")

    # Write the text report
    lines = [f"Netlist {args.netlist} ({stage.name}) against {synth_path}"]
    if args.def_file:
        lines.append(f"DEF {args.def_file}")
    physical = sum(1 for name in stage.instances if design.kind[name] == "physical")
    lines.append("")
    lines.append(f"{'cells':28s} {'count':>8s}")
    lines.append(f"{'synthesis':28s} {len(synth.instances):8d}")
    lines.append(f"{'this stage':28s} {len(stage.instances):8d}")
    lines.append(f"{'this stage, no tap or fill':28s} {len(stage.instances) - physical:8d}")
    lines.append(f"{'kept from synthesis':28s} {len(stage.instances) - len(added):8d}")
    for reason, count in sorted(changed.items()):
        lines.append(f"{'  ' + reason:28s} {count:8d}")
    lines.append(f"{'removed since synthesis':28s} {len(removed):8d}")
    lines.append(f"{'added since synthesis':28s} {len(added):8d}")
    lines.append("")
    lines.append("Added cells by class (name pattern, then connections checked)")
    source_names = sorted({source for entry in classes.values() for source in entry["sources"]})
    header = f"{'class':24s} {'cells':>7s} {'checked':>8s} {'failed':>7s}"
    if sources:
        header += "  " + " ".join(f"{'DEF ' + source:>12s}" for source in source_names)
    lines.append(header + "  cells used")
    for class_name, entry in classes.items():
        row = f"{class_name:24s} {entry['cells']:7d} {entry['checked']:8d} {len(entry['failed']):7d}"
        if sources:
            row += "  " + " ".join(f"{entry['sources'][source]:12d}" for source in source_names)
        masters = ", ".join(f"{master} {count}" for master, count in entry["masters"].most_common(3))
        lines.append(f"{row}  {masters}")
    lines.append(f"{'in no class':24s} {len(unclassified):7d}")
    lines.append(f"{'total added':24s} {len(added):7d}")
    for class_name, entry in classes.items():
        if entry["failed"]:
            lines.append(f"  {class_name}: check failed on {', '.join(entry['failed'][:5])}")
    if unclassified:
        patterns = collections.Counter(re.sub(r"\d+", "N", name) for name in unclassified)
        lines.append("  in no class: " + ", ".join(f"{pattern} {count}" for pattern, count in patterns.most_common(8)))
    lines.append("")
    lines.append("Added cells found by connections alone, by their name class")
    for label, names in unnamed.items():
        owners = collections.Counter(member.get(name, "no class") for name in names)
        text = ", ".join(f"{owner} {count}" for owner, count in owners.most_common()) or "none"
        lines.append(f"  {label}: {len(names)} ({text})")

    lines.append("")
    lines.append(f"Hold buffers by path class ({len(holds)} buffers in {len(chains)} chains)")
    lines.append(f"{'class':16s} {'buffers':>8s} {'chains':>7s} {'share':>6s}  start -> end kinds (chains)")
    for class_name, entry in by_class.items():
        share = 100.0 * entry["buffers"] / max(len(holds), 1)
        kinds = ", ".join(f"{text} {count}" for text, count in entry["summaries"].most_common(3))
        lines.append(f"{class_name:16s} {entry['buffers']:8d} {entry['chains']:7d} {share:5.1f}%  {kinds}")
    lines.append("")
    lines.append("Hold buffers by start and end group (ports, tile pins, top units)")
    for class_name, entry in by_class.items():
        for text, count in entry["groups"].most_common(4):
            lines.append(f"  {class_name:16s} {count:6d}  {text}")
    for class_name, entry in by_class.items():
        if not entry["examples"]:
            continue
        lines.append("")
        lines.append(f"{class_name}: longest chains")
        for chain in entry["examples"]:
            lines.append(f"  {len(chain['buffers'])} buffers from {chain['driver']}: {chain['summary']}")
            lines.append(f"    buffers {', '.join(chain['buffers'][:4])}{' ...' if len(chain['buffers']) > 4 else ''}"
                         f" ({', '.join(f'{m} {c}' for m, c in chain['masters'].items())})")
            lines.append(f"    loads {', '.join(chain['loads'][:3])}{' ...' if len(chain['loads']) > 3 else ''}")
    report = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write(report)
    print(report, end="")

    # Write the JSON record
    record = {
        "netlist": args.netlist,
        "synthesis": synth_path,
        "def": args.def_file,
        "cells": {"synthesis": len(synth.instances), "stage": len(stage.instances), "physical": physical,
                  "added": len(added), "removed": len(removed), "changed": dict(changed)},
        "added": {name: {"cells": entry["cells"], "checked": entry["checked"], "failed": entry["failed"],
                         "masters": dict(entry["masters"]), "def_sources": dict(entry["sources"])}
                  for name, entry in classes.items()},
        "unclassified": unclassified,
        "by_connections": {label: names for label, names in unnamed.items()},
        "hold": {
            "buffers": len(holds),
            "chains": len(chains),
            "classes": {name: {"buffers": entry["buffers"], "chains": entry["chains"],
                               "kinds": dict(entry["summaries"]), "groups": dict(entry["groups"])}
                        for name, entry in by_class.items()},
            "chain_list": [dict(chain, masters=dict(chain["masters"])) for chain in chains],
        },
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as file:
        json.dump(record, file, indent=1)
    progress(f"wrote {args.report} and {args.json}")


if __name__ == "__main__":
    main()
