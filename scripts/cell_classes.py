#!/usr/bin/env python3
"""Added cells by class, hold buffers by path, and repair cells by the nets that they serve."""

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
KIT_LIBRARIES = {os.path.basename(path) for path in KIT_LIBS}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^(spare_\d+)_")
IDENTIFICATION = re.compile(r"^u_tap\.g_idcode\[\d+\]\.g_cell\.u_cell_(high|low)$")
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
    ("spare", SPARE.pattern),
    ("identification", IDENTIFICATION.pattern),
    ("tie cells", r"master:^TIE(HI|LO)"),
    ("fill", r"^FILLER_"),
    ("clock tree", r"^(clkbuf_|clkload|leaf_split_\d|clock_early_)"),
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
    if class_name == "spare":
        return spare_unused(design, instance)
    if class_name == "identification":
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


def spare_unused(design, instance):
    """A spare gate with every input on its group's tie cell and no load, or that tie cell."""
    group = SPARE.match(instance).group(1)
    if instance == f"{group}_tie":
        loads = [load for net in design.output_nets(instance) for load in design.loads.get(net, [])]
        return design.kind[instance] == "constant" and all(name.startswith(f"{group}_") for name, _ in loads)
    inputs = [design.pins[instance].get(pin) for pin in design.inputs.get(instance, [])]
    ties = {design.driver(net) for net in inputs}
    open_outputs = not any(design.loads.get(net) for net in design.output_nets(instance))
    return bool(inputs) and None not in inputs and ties <= {(f"{group}_tie", "L"), (f"{group}_tie", "H")} \
        and open_outputs


def census(netlist, design):
    """Instances by kind: tap and fill, macros, and the standard cells by what they are for."""
    counts = collections.Counter()
    macros = collections.Counter()
    for name, (master, _, _) in netlist.instances.items():
        if design.kind[name] == "physical":
            counts["tap and fill"] += 1
        elif design.cells[master]["library"] not in KIT_LIBRARIES:
            macros[master] += 1
        elif SPARE.match(name):
            counts["spare"] += 1
        elif IDENTIFICATION.match(name):
            counts["identification"] += 1
        else:
            counts["logic"] += 1
    counts["macros"] = sum(macros.values())
    counts["standard"] = counts["logic"] + counts["spare"] + counts["identification"]
    return counts, macros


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
    masters = {}
    orients = {}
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
                    masters[name] = words[2]
                    if words[2] in sizes:
                        width, height = sizes[words[2]]
                        heights[name] = width if words[-2] in ("E", "W", "FE", "FW") else height
                else:
                    name = f"port:{name}"
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        places[name] = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)
                        orients[name] = words[at + 5]
    if not sources:
        raise NetlistError(f"{path}: no COMPONENTS section")
    places["heights"] = heights
    places["masters"] = masters
    places["orients"] = orients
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


# Design and setup repair by the nets that they serve

REPAIR_CLASSES = ["design repair", "setup repair"]
NET_CLASSES = ["activation broadcast", "result collection", "links over the tiles", "SRAM pins",
               "APB, registers and reset", "test", "load stream", "pass-through", "other", "unclassified"]
LINK_BUFFER = re.compile(r"^(long_link_fanout_|long_link_|span_repeater_)\d+$")
TEST_PORT = re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\]|jtag_\w+|tck|trst_n)$")
TEST_UNIT = re.compile(r"^(u_tap\.|u_mbist\.|u_scan_sync\.|mbist_trunk|mbist_branch|tile_fail_landed|scan_chain\d+_lockup)")
TEST_TILE_PIN = re.compile(r"^(scan_|mbist_)")
REGISTER_PORT = re.compile(r"^(apb_\w+|presetn|rst_n)")
REGISTER_UNIT = re.compile(r"^(u_regs\.|u_rst\.|u_port_sync\.)")
DRIVE = re.compile(r"^(.+?)x(p?)(\d+)f?_ASAP7_75t_\w+$")


def macro_pins(paths):
    """Size of each macro and the centre of the first shape of each pin."""
    macros = {}
    for path in paths:
        try:
            file = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        macro = None
        pin = None
        with file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                elif not macro:
                    continue
                elif words[:1] == ["SIZE"]:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["RECT"] and pin and pin not in macro["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
    return macros


def drive(master):
    match = DRIVE.match(master)
    if not match:
        return None, None
    base, fraction, digits = match.groups()
    return base, float(f"0.{digits}") if fraction else float(digits)


class RepairNets:
    """Original drivers and loads of the cells that repair added, and the class of signal that they carry."""

    def __init__(self, design, synth_design, added, tile_master, sram_master, clocks, places, pins):
        self.design = design
        self.synth = synth_design
        self.added = set(added)
        self.tile_master = tile_master
        self.sram_master = sram_master
        self.clocks = clocks
        self.places = places
        self.pins = pins
        self.end_memo = {}
        self.visiting = set()

    def point(self, instance, pin):
        if instance == "port":
            return ("port", "port", pin)
        master = self.design.master[instance]
        if master == self.tile_master:
            return ("tile", instance, pin)
        if master == self.sram_master:
            return ("sram", instance, pin)
        return ("cell", instance, pin)

    def passes(self, instance, original):
        """Cells that a trace goes through: every added one of logic, and buffers or inverters of synthesis."""
        if instance == "port":
            return False
        kind = self.design.kind[instance]
        if instance in self.added:
            return kind in ("buffer", "inverter", "logic")
        return not original and kind in ("buffer", "inverter")

    def origins(self, nets, original=False):
        """Drivers behind the nets, through added cells (and buffers of synthesis unless original)."""
        found = set()
        crossed = False
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.design.driver(net) if net is not None else None
            if driver is None:
                found.add(("undriven", str(net), ""))
                continue
            instance, pin = driver
            if net in self.clocks:
                found.add(("clock", instance, pin))
            elif self.passes(instance, original):
                crossed |= bool(LINK_BUFFER.match(instance))
                if not self.design.inputs[instance]:
                    found.add(("undriven", instance, ""))
                queue.extend(self.design.pins[instance][name] for name in self.design.inputs[instance])
            else:
                found.add(self.point(instance, pin))
        return found, crossed

    def ends(self, net):
        """Loads in front of a net, through added cells and buffers of synthesis."""
        if net in self.end_memo:
            return self.end_memo[net]
        if net in self.visiting:
            raise NetlistError(f"{self.design.netlist.path}: loop through added cells at net {net}")
        self.visiting.add(net)
        found = set()
        crossed = False
        for instance, pin in self.design.loads.get(net, []):
            if self.passes(instance, False):
                crossed |= bool(LINK_BUFFER.match(instance))
                for output in self.design.output_nets(instance):
                    more, over = self.ends(output)
                    found |= more
                    crossed |= over
            else:
                found.add(self.point(instance, pin))
        self.visiting.discard(net)
        self.end_memo[net] = (frozenset(found), crossed)
        return self.end_memo[net]

    def place(self, instance, pin):
        if instance == "port":
            return self.places.get(f"port:{pin}")
        corner = self.places.get(instance)
        if corner is None:
            return None
        macro = self.pins.get(self.places["masters"].get(instance))
        if not macro:
            return corner
        if pin not in macro["pins"]:
            raise NetlistError(f"no LEF shape for pin {pin} of {instance}")
        x, y = macro["pins"][pin]
        width, height = macro["size"]
        orient = self.places["orients"][instance]
        flips = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
        if orient not in flips:
            raise NetlistError(f"{instance} is placed {orient}, which is not read")
        return corner[0] + flips[orient][0], corner[1] + flips[orient][1]

    def original_loads(self, net):
        """Loads of a net with the added buffers and inverters taken out."""
        loads = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.loads.get(net, []):
                if instance != "port" and instance in self.added and self.design.kind[instance] in ("buffer", "inverter"):
                    queue.extend(self.design.output_nets(instance))
                else:
                    loads.append((instance, pin))
        return loads

    def net_figures(self, driver):
        """Fanout of a driver's net without the added buffers, and its reach on this stage's placement.
        Scan enables and chains are wired in layout, so their loads are counted here, not in synthesis."""
        instance, pin = driver
        if instance == "port":
            net = self.design.port_nets.get(pin)
        else:
            net = self.design.pins.get(instance, {}).get(pin)
        if net is None:
            return None
        loads = self.original_loads(net)
        synth_net = self.synth.port_nets.get(pin) if instance == "port" else self.synth.pins.get(instance, {}).get(pin)
        figures = {"fanout": len(loads), "synthesis fanout": len(self.synth.loads.get(synth_net, [])),
                   "register": self.synth.kind.get(instance) in ("ff", "latch")}
        root = driver
        for _ in range(CONE_LIMIT):
            if root[0] == "port" or self.synth.kind.get(root[0]) not in ("buffer", "inverter"):
                break
            inputs = self.synth.inputs[root[0]]
            up = self.synth.driver(self.synth.pins[root[0]][inputs[0]]) if len(inputs) == 1 else None
            if up is None:
                break
            root = up
        figures["root register"] = root[0] != "port" and self.synth.kind.get(root[0]) in ("ff", "latch")
        if self.places:
            start = self.place(instance, pin)
            placed = [(self.place(load, load_pin), load_pin) for load, load_pin in loads]
            ends = [end for end, _ in placed if end]
            if start and ends:
                xs = [start[0]] + [end[0] for end in ends]
                ys = [start[1]] + [end[1] for end in ends]
                far, far_pin = max(((end, load_pin) for end, load_pin in placed if end),
                                   key=lambda item: abs(item[0][0] - start[0]) + abs(item[0][1] - start[1]))
                figures["far load is scan input"] = far_pin == "SI"
                figures["distance"] = abs(far[0] - start[0]) + abs(far[1] - start[1])
                figures["box"] = (max(xs) - min(xs), max(ys) - min(ys))
                figures["driver at"] = [round(start[0], 1), round(start[1], 1)]
                figures["far load at"] = [round(far[0], 1), round(far[1], 1)]
        return figures


def test_origin(point):
    kind, instance, pin = point
    return (kind == "port" and bool(TEST_PORT.match(pin)) or kind == "cell" and bool(TEST_UNIT.match(instance))
            or kind == "tile" and bool(re.match(r"(scan_out|mbist_fail)", pin)))


def test_end(point):
    kind, instance, pin = point
    return (kind == "port" and bool(TEST_PORT.match(pin)) or kind == "tile" and bool(TEST_TILE_PIN.match(pin))
            or kind == "cell" and (pin in ("SI", "SE") or bool(TEST_UNIT.match(instance))))


def net_class(origins, ends, crossed):
    """Class of the signal from the drivers and loads of a repair cell; loads decide first."""
    if not ends or not origins or any(kind in ("undriven", "clock") for kind, _, _ in origins):
        return "unclassified"
    if any(kind == "sram" for kind, _, _ in origins | ends):
        return "SRAM pins"
    functional = {end for end in ends if not test_end(end)}
    if not functional or all(test_origin(origin) for origin in origins):
        return "test"
    tile_pins = {pin for kind, _, pin in functional if kind == "tile"}
    ports_in = {pin for kind, _, pin in origins if kind == "port"}
    ports_out = {pin for kind, _, pin in functional if kind == "port"}
    units = {instance for kind, instance, _ in origins if kind == "cell"}
    if any(re.match(r"(act|job)_", pin) for pin in tile_pins):
        return "activation broadcast"
    if any(kind == "tile" and pin.startswith("out_") for kind, _, pin in origins) \
            or any(pin.startswith("res_") for pin in ports_in | ports_out):
        return "result collection"
    if any(pin.startswith("wr_") for pin in tile_pins) or any(pin.startswith("ld_") for pin in ports_in | ports_out):
        return "load stream"
    if any(pin.startswith("pt_") for pin in ports_in | ports_out) or any(name.startswith("u_passthru.") for name in units):
        return "pass-through"
    if "rst_n" in tile_pins or any(REGISTER_PORT.match(pin) for pin in ports_in | ports_out) \
            or any(REGISTER_UNIT.match(name) for name in units):
        return "APB, registers and reset"
    if crossed:
        return "links over the tiles"
    return "other"


def point_group(point):
    kind, instance, pin = point
    if kind in ("undriven", "clock"):
        return kind
    if kind == "port":
        return re.sub(r"\[\d+\]$", "", pin)
    if kind == "tile":
        return f"{instance}/{re.sub(r'[[].*', '', pin)}"
    if kind == "sram":
        return f"sram/{re.sub(r'[[].*', '', pin)}"
    if kind == "cell" and (pin in ("SI", "SE")):
        return f"flop/{pin}"
    return re.split(r"[.\[$/]", instance)[0]


def point_groups(points, limit=3):
    names = sorted({point_group(point) for point in points})
    return "+".join(names[:limit]) + ("+..." if len(names) > limit else "")


def median(values):
    values = sorted(values)
    if not values:
        return None
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def repair_classes(trace, design, synth_design, member, added, stage, synth):
    """Repair cells, and cells sized up since synthesis, by the class of net that they serve."""
    table = {repair: collections.OrderedDict((name, {"cells": 0, "nets": set(), "crossed": 0, "register cells": 0,
                                                     "prefixes": collections.Counter(), "groups": collections.Counter(),
                                                     "sized up": 0, "examples": []})
                                             for name in NET_CLASSES) for repair in REPAIR_CLASSES}
    unclassified = []
    for name in sorted(added):
        repair = member.get(name)
        if repair not in table:
            continue
        inputs = [design.pins[name][pin] for pin in design.inputs.get(name, [])] or [None]
        drivers, _ = trace.origins(inputs, original=True)
        roots, crossed_up = trace.origins(inputs)
        ends = set()
        crossed_down = False
        for net in design.output_nets(name):
            found, over = trace.ends(net)
            ends |= found
            crossed_down |= over
        crossed = crossed_up or crossed_down
        net_kind = net_class(roots, ends, crossed)
        entry = table[repair][net_kind]
        entry["cells"] += 1
        entry["crossed"] += crossed
        entry["prefixes"][re.sub(r"\d+$", "", name)] += 1
        entry["groups"][f"{point_groups(roots)} -> {point_groups(ends)}"] += 1
        driver_pins = [(instance, pin) for kind, instance, pin in drivers if kind in ("port", "tile", "sram", "cell")]
        if len(entry["examples"]) < 5 and driver_pins:
            entry["examples"].append({"cell": name, "master": design.master[name], "driver": "/".join(driver_pins[0]),
                                      "loads": sorted("/".join(end[1:]) for end in ends)[:4], "figures": None})
        for instance, pin in driver_pins:
            entry["nets"].add(("port" if instance == "port" else instance, pin))
        if any(synth_design.kind.get(instance) in ("ff", "latch") for instance, _ in driver_pins):
            entry["register cells"] += 1
        if net_kind == "unclassified":
            unclassified.append(f"{name} ({repair}): drivers {point_groups(roots) or 'none'}, "
                                f"loads {point_groups(ends) or 'none'}")

    # Cells of synthesis made larger, by the nets that they drive
    sized = collections.Counter()
    for name, (master, _, _) in stage.instances.items():
        if name not in synth.instances:
            continue
        base, strength = drive(master)
        base_before, strength_before = drive(synth.instances[name][0])
        if base is None or base != base_before or strength <= strength_before:
            continue
        if any(net in trace.clocks for net in design.pins[name].values()):
            continue
        ends = set()
        crossed = False
        for net in design.output_nets(name):
            found, over = trace.ends(net)
            ends |= found
            crossed |= over
        roots = {trace.point(name, pin) for pin, net in design.pins[name].items() if net in design.output_nets(name)}
        if design.kind[name] in ("buffer", "inverter"):
            roots, _ = trace.origins([design.input_net(name)])
        net_kind = net_class(roots, ends, crossed)
        sized[net_kind] += 1
    for net_kind, count in sized.items():
        table["setup repair"][net_kind]["sized up"] = count

    # Figures of the original nets
    figures = {}
    for repair in REPAIR_CLASSES:
        for net_kind, entry in table[repair].items():
            rows = []
            for driver in sorted(entry["nets"]):
                if driver not in figures:
                    figures[driver] = trace.net_figures(driver)
                if figures[driver]:
                    rows.append(figures[driver])
            entry["figures"] = rows
            for example in entry["examples"]:
                example["figures"] = figures.get(tuple(example["driver"].split("/", 1)))
    return table, unclassified, sum(sized.values())


def repair_report(table, sized_total, places):
    lines = []
    for repair in REPAIR_CLASSES:
        entries = table[repair]
        total = sum(entry["cells"] for entry in entries.values())
        lines.append("")
        lines.append(f"{repair[0].upper() + repair[1:]} by the nets that the cells serve ({total} cells)")
        header = (f"{'net class':26s} {'cells':>6s} {'share':>6s} {'nets':>6s} {'fanout':>11s} {'reach um':>13s}"
                  f" {'box um':>11s} {'reg':>5s} {'SI':>5s} {'span':>5s}")
        if repair == "setup repair":
            header += f" {'sized':>6s}"
        lines.append(header + "  cells by name")
        for net_kind, entry in entries.items():
            rows = entry["figures"]
            fanouts = [row["fanout"] for row in rows]
            reaches = [row["distance"] for row in rows if "distance" in row]
            boxes = [row["box"] for row in rows if "box" in row]
            registers = sum(1 for row in rows if row["register"])
            scan_far = sum(1 for row in rows if row.get("far load is scan input"))
            fanout = f"{median(fanouts):.0f}/{max(fanouts)}" if fanouts else "-"
            reach = f"{median(reaches):.0f}/{max(reaches):.0f}" if reaches else "-"
            box = (f"{median([b[0] for b in boxes]):.0f}x{median([b[1] for b in boxes]):.0f}" if boxes else "-")
            share = 100.0 * entry["cells"] / max(total, 1)
            row = (f"{net_kind:26s} {entry['cells']:6d} {share:5.1f}% {len(entry['nets']):6d} {fanout:>11s} "
                   f"{reach:>13s} {box:>11s} {registers:5d} {scan_far:5d} {entry['crossed']:5d}")
            if repair == "setup repair":
                row += f" {entry['sized up']:6d}"
            prefixes = ", ".join(f"{prefix} {count}" for prefix, count in entry["prefixes"].most_common(3))
            lines.append(f"{row}  {prefixes}")
        lines.append("  (fanout and reach: median/largest over the drivers' nets without added buffers; box: median"
                     " width x height;"
                     " reg: nets driven by a register; SI: nets whose farthest load is a scan input;"
                     " span: cells on a path over a link buffer"
                     + ("; sized: cells of synthesis made larger on such nets, by any repair" if repair == "setup repair"
                        else "") + ")")
        if not places:
            lines.append("  no DEF given: reach and box not measured")
        lines.append(f"{repair}: drivers -> loads of the cells, largest groups per class")
        for net_kind, entry in entries.items():
            for text, count in entry["groups"].most_common(3):
                lines.append(f"  {net_kind:26s} {count:6d}  {text}")
    lines.append(f"cells of synthesis sized up since synthesis: {sized_total}")
    return lines


def repair_record(table):
    record = {}
    for repair in REPAIR_CLASSES:
        record[repair] = {}
        for net_kind, entry in table[repair].items():
            rows = entry["figures"]
            record[repair][net_kind] = {
                "cells": entry["cells"], "nets": len(entry["nets"]), "over a span": entry["crossed"],
                "register nets": sum(1 for row in rows if row["register"]),
                "register cells": entry["register cells"],
                "nets whose far load is a scan input": sum(1 for row in rows if row.get("far load is scan input")),
                "register nets behind buffers": sum(1 for row in rows if row["root register"] and not row["register"]),
                "fanout median": median([row["fanout"] for row in rows]),
                "synthesis fanout median": median([row["synthesis fanout"] for row in rows]),
                "fanout max": max([row["fanout"] for row in rows], default=None),
                "reach median": median([row["distance"] for row in rows if "distance" in row]),
                "reach max": max([row["distance"] for row in rows if "distance" in row], default=None),
                "box median": [median([row["box"][0] for row in rows if "box" in row]),
                               median([row["box"][1] for row in rows if "box" in row])],
                "sized up": entry["sized up"], "names": dict(entry["prefixes"]),
                "groups": dict(entry["groups"].most_common(10)), "examples": entry["examples"],
            }
    return record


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
        synth_design = design
    else:
        progress(f"reading {synth_path}")
        synth = Netlist(synth_path)
        synth_design = Design(synth, cells)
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

    # Trace the design and setup repair cells to their original drivers and loads
    progress("tracing the design and setup repair cells")
    trace = RepairNets(design, synth_design, added, tile_master, sram_master, clocks, places,
                       macro_pins([args.tile_lef, SRAM_LEF]))
    repairs, unplaced, sized_total = repair_classes(trace, design, synth_design, member, added, stage, synth)
    progress(f"{sum(entry['cells'] for entries in repairs.values() for entry in entries.values())} repair cells "
             f"traced, {len(unplaced)} in no net class")

    # Write the text report
    lines = [f"Netlist {args.netlist} ({stage.name}) against {synth_path}"]
    if args.def_file:
        lines.append(f"DEF {args.def_file}")
    # Count standard cells alone: the tiles and SRAMs are macros, counted apart as sign-off does
    synth_counts, synth_macros = census(synth, synth_design)
    stage_counts, stage_macros = census(stage, design)
    physical = stage_counts["tap and fill"]
    macro_text = ", ".join(f"{master} {count}" for master, count in sorted(stage_macros.items()))
    lines.append("")
    lines.append(f"{'cells':32s} {'synthesis':>10s} {'this stage':>11s}")
    for label, key in (("standard cells, no tap or fill", "standard"), ("  logic", "logic"), ("  spare", "spare"),
                       ("  identification", "identification"), ("macros", "macros"), ("tap and fill", "tap and fill")):
        lines.append(f"{label:32s} {synth_counts[key]:10d} {stage_counts[key]:11d}")
    lines.append(f"{'all instances':32s} {len(synth.instances):10d} {len(stage.instances):11d}")
    lines.append(f"  macros: {macro_text or 'none'}")
    lines.append("")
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
    lines.extend(repair_report(repairs, sized_total, places))
    if unplaced:
        lines.append(f"  unclassified: {len(unplaced)} cells, such as")
        lines.extend(f"    {text}" for text in unplaced[:10])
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
                  "kinds": {"synthesis": dict(synth_counts), "stage": dict(stage_counts)},
                  "macros": {"synthesis": dict(synth_macros), "stage": dict(stage_macros)},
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
        "repair_nets": repair_record(repairs),
        "repair_unclassified": unplaced,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as file:
        json.dump(record, file, indent=1)
    progress(f"wrote {args.report} and {args.json}")
    if unplaced:
        raise NetlistError(f"{len(unplaced)} design or setup repair cells fit no net class, such as {unplaced[0]}")


if __name__ == "__main__":
    main()
