#!/usr/bin/env python3
"""Logic ECO on spare cells"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from logic_eco_map import Graph, Library, Mapping, build_gates, spare_kinds  # noqa: E402
from logic_eco_netlist import (Bdd, BddLimit, Model, Netlist, cell_of, evaluate, held_patterns,  # noqa: E402
                               kit_cells, net_bdd, register_key, tree_inputs)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
HOLD = {"scan_en": 0}
SKIPPED_PORTS = re.compile(r"scan_out(\[\d+\])?$")
SKIPPED_BLOCK_PINS = re.compile(r"scan_in(\[\d+\])?$")
CLOCK_PINS = {"CLK", "clk"}
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_MASTERS = {
    "inv": "INVx2_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R", "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R",
}
ID_CELL = re.compile(r"(u_tap\.g_idcode\[(\d+)\]\.g_cell\.u_cell)_(high|low)$")
UNTOUCHABLE_NETS = re.compile(r"(spare_\d+_tie0|long_link_net_\d+|span_repeater_net_\d+|leaf_split_net_\d+|clknet_.*)$")
MAX_NODES = 4000


def log(message):
    print(f"logic_eco: {message}", flush=True)


# Places of the layout

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Each component's master, place and orientation, by its name less the escapes"""
    components = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    name, master, _, status, x, y, orient = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient, status)
    return components, units


class Places:
    def __init__(self, def_path, lefs):
        self.components, self.units = read_components(def_path)
        self.sizes = read_sizes(lefs)

    def center(self, name):
        if name not in self.components:
            return None
        master, x, y, orient, _ = self.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.units + width / 2, y / self.units + height / 2)


def read_net_wires(path):
    """A digest of each net's connections and wires in the DEF, by its name less the escapes"""
    digests = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1].replace("\\", "")
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                digests[name] = hashlib.sha1("\n".join(text).encode()).hexdigest()
                name = None
    return digests


def distance(first, second):
    if first is None or second is None:
        return float("nan")
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Identification bits

def id_bits(netlist):
    bits = {}
    for name, instance in netlist.instances.items():
        found = ID_CELL.match(name)
        if found:
            base, index, side = found.groups()
            pin = "H" if side == "high" else "L"
            connected = bool(instance.pins.get(pin))
            bits.setdefault(int(index), {"base": base})[side] = connected
    values = {}
    for index, pair in bits.items():
        if pair.get("high") == pair.get("low"):
            raise ValueError(f"identification bit {index} has its net on both or neither cell of the pair")
        values[index] = 1 if pair.get("high") else 0
    return values


def id_changes(released, changed):
    old = id_bits(released)
    new = id_bits(changed)
    if set(old) != set(new):
        raise ValueError("the identification bits differ in number between the release and the changed RTL")
    moves = []
    for index in sorted(old):
        if old[index] == new[index]:
            continue
        base = f"u_tap.g_idcode[{index}].g_cell.u_cell"
        source, target = (("low", "L"), ("high", "H")) if new[index] else (("high", "H"), ("low", "L"))
        instance = released.instances[f"{base}_{source[0]}"]
        net = instance.pins[source[1]][0]
        instance.pins[source[1]] = []
        released.instances[f"{base}_{target[0]}"].pins[target[1]] = [net]
        moves.append({"bit": index, "from": old[index], "to": new[index], "net": net,
                      "disconnect": [f"{base}_{source[0]}", source[1]], "connect": [f"{base}_{target[0]}", target[1]]})
    return moves


def id_value(netlist):
    """The IDCODE bits on identification cells, as a number over the bits that have cells"""
    return sum(value << index for index, value in id_bits(netlist).items())


# Points compared between the netlists

def roots(model):
    found = {}
    for name in model.sequential | model.blocks:
        instance = model.netlist.instances[name]
        cell = model.cell(instance)
        for pin, bits in instance.pins.items():
            if pin in CLOCK_PINS or not bits:
                continue
            keys = Model.pin_keys(pin, bits)
            for key, net in zip(keys, bits):
                if name in model.blocks and SKIPPED_BLOCK_PINS.match(key):
                    continue
                if cell.directions.get(pin, cell.buses.get(pin)) == "input":
                    root = (register_key(name), key)
                    if root in found:
                        raise ValueError(f"two registers are named {root[0]}")
                    found[root] = (name, net)
    for port in model.netlist.outputs:
        if not SKIPPED_PORTS.match(port):
            found[("port", port)] = ("port", port)
    return found


def compare(new_model, old_model):
    new_roots = roots(new_model)
    old_roots = roots(old_model)
    changed = {}
    missing = []
    for key, net in sorted(new_roots.items()):
        if key not in old_roots:
            missing.append(key)
            continue
        new_value = new_model.value(net[1])
        if new_value != old_model.value(old_roots[key][1]):
            changed[key] = (net, old_roots[key])
    return changed, missing, len(new_roots)


# Nets of the layout that new logic may read

def source_nets(model):
    clock_nets = set()
    for net, loads in model.loads.items():
        if any(key in CLOCK_PINS for owner, key in loads if owner not in ("port", "assign")):
            clock_nets.add(net)
    sources = {}
    for net, (owner, key) in model.driver.items():
        if owner in ("port", "assign") or net in clock_nets or UNTOUCHABLE_NETS.match(net):
            continue
        instance = model.netlist.instances[owner]
        master = instance.master
        if master.startswith(("ICG", "CKINV", "TIE")) or SPARE.match(owner):
            continue
        sources[net] = owner
    return sources


class LayoutIndex:
    def __init__(self, model, places, mask):
        self.model = model
        self.places = places
        self.mask = mask
        self.by_signature = {}
        for net, owner in source_nets(model).items():
            value = model.value(net)
            if value in (0, mask):
                continue
            self.by_signature.setdefault(value, []).append(net)

    def phases(self, signature, exclude=frozenset()):
        found = set()
        if self.nets(signature, exclude):
            found.add(0)
        if self.nets(signature ^ self.mask, exclude):
            found.add(1)
        return found

    def nets(self, signature, exclude=frozenset()):
        return [net for net in self.by_signature.get(signature, []) if net not in exclude]

    def driver_place(self, net):
        owner, _ = self.model.driver[net]
        return self.places.center(owner)

    def nearest(self, signature, point, exclude=frozenset()):
        nets = self.nets(signature, exclude)
        if point is None:
            return nets[0]
        return min(nets, key=lambda net: (distance(self.driver_place(net), point), net))


class Builder:
    """New logic of the changed netlist, down to nets that the layout has outside exclude"""

    def __init__(self, model, cells, index, exclude=frozenset(), limit=MAX_NODES):
        self.model = model
        self.cells = cells
        self.index = index
        self.exclude = exclude
        self.limit = limit
        self.mask = model.patterns.mask
        self.graph = Graph(self.mask)
        self.literals = {}

    def literal(self, net):
        literals = self.literals
        graph = self.graph
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            value = self.model.value(current)
            driver = self.model.driver.get(current)
            instance = None
            if driver and driver[0] not in ("port", "assign"):
                instance = self.model.netlist.instances[driver[0]]
            if current in ("1'b0", "1'b1") or (instance is not None and instance.master.startswith("TIE")):
                literals[current] = 0 if value == 0 else 1
                stack.pop()
                continue
            if value not in (0, self.mask) and self.index.phases(value, self.exclude):
                literals[current] = graph.leaf(value)
                stack.pop()
                continue
            if driver is not None and driver[0] == "assign":
                if driver[1] in literals:
                    literals[current] = literals[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            cell = cell_of(self.cells, instance.master) if instance is not None else None
            if cell is None or cell.sequential or driver[1] not in cell.functions:
                raise ValueError(f"net {current} of the changed netlist has no counterpart in the layout and no "
                                 f"logic to build it from (driven by {driver})")
            tree = cell.functions[driver[1]]
            waiting = [bits[0] for pin, bits in instance.pins.items()
                       if pin in _inputs(tree) and bits and bits[0] not in literals]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {pin: literals[bits[0]] for pin, bits in instance.pins.items() if bits and bits[0] in literals}
            literals[current] = graph.function(tree, inputs)
            stack.pop()
            if len(graph.fanins) > self.limit:
                raise ValueError(f"the new logic passes {self.limit} nodes; the change is too large for spare gates")
        return literals[net]


def map_literals(graph, index, library, kinds, literals, exclude=frozenset()):
    """Spare gates for the literals, with the nodes that the layout already has taken as they are"""
    available = {}
    for node in range(1, len(graph.fanins)):
        phases = index.phases(graph.signatures[node], exclude)
        if phases:
            available[node] = phases
    mapping = Mapping(graph, library, available)
    return build_gates(mapping, kinds, literals)


def solve_at_roots(model, cells, index, library, kinds, root_nets, targets):
    builder = Builder(model, cells, index)
    literals = {name: builder.literal(net) ^ inverted for name, (net, inverted) in root_nets.items()}
    gates, results = map_literals(builder.graph, index, library, kinds, literals)
    covered = [key for target in targets.values() for key in target["covers"]]
    return {"graph": builder.graph, "gates": gates, "results": results, "targets": targets, "exclude": frozenset(),
            "covered": covered}


# A single net of the layout to change, in the way of every changed function

SCAN_PINS = {"SI", "SE"}


def combinational_outputs(model):
    outputs = {}
    for net, (owner, key) in model.driver.items():
        if owner in ("port", "assign") or owner in model.sequential or owner in model.blocks:
            continue
        outputs.setdefault(owner, []).append((key, net))
    return outputs


def fanin(model, net, limit):
    """Nets of the combinational cone of a net, the net included"""
    seen = {net}
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        driver = model.driver.get(current)
        if driver is None or driver[0] == "port" or driver[0] in model.sequential or driver[0] in model.blocks:
            continue
        if driver[0] == "assign":
            sources = [driver[1]]
        else:
            instance = model.netlist.instances[driver[0]]
            cell = model.cell(instance)
            sources = [bits[0] for pin, bits in instance.pins.items() if bits and cell.directions.get(pin) == "input"]
        for source in sources:
            if source not in seen:
                seen.add(source)
                stack.append(source)
    return seen


def fanout_order(model, net, outputs):
    """Cells and assignments of the combinational fanout of a net, each after what feeds it, and its nets"""
    order = []
    nets = {net}
    seen = set()
    stack = [("net", net, False)]
    while stack:
        kind, name, expanded = stack.pop()
        if expanded:
            if kind != "net":
                order.append((kind, name))
            continue
        if (kind, name) in seen:
            continue
        seen.add((kind, name))
        stack.append((kind, name, True))
        if kind == "net":
            for owner, key in model.loads.get(name, []):
                if owner == "assign":
                    stack.append(("assign", key, False))
                elif owner in outputs:
                    stack.append(("cell", owner, False))
        else:
            for output in ([name] if kind == "assign" else [output for key, output in outputs[name]]):
                nets.add(output)
                stack.append(("net", output, False))
    return list(reversed(order)), nets


def solve_at_net(new_model, old_model, cells, index, library, kinds, changed, places, tries=400):
    """The net of the layout whose new function fixes the most changed functions for the fewest gates"""
    mask = new_model.patterns.mask
    old_roots = roots(old_model)
    new_roots = roots(new_model)
    targets_by_net = {}
    for key, (owner, net) in old_roots.items():
        target = new_model.value(new_roots[key][1]) if key in new_roots else old_model.value(net)
        targets_by_net.setdefault(net, []).append((key, target))
    changed_by_net = {old_net: key for key, (new_side, (old_owner, old_net)) in changed.items()}

    # Candidates: nets in the way of the changed functions, those in the way of most first
    reach = {}
    for key, (new_side, (old_owner, old_net)) in changed.items():
        for net in fanin(old_model, old_net, 20000):
            reach[net] = reach.get(net, 0) + 1
    sources = source_nets(old_model)
    candidates = sorted((net for net in reach if net in sources),
                        key=lambda name: (-reach[name], len(old_model.loads.get(name, [])), name))
    outputs = combinational_outputs(old_model)

    # New nets of the changed netlist, to take a candidate's new function from
    new_values = {}
    for net in new_model.driver:
        value = new_model.value(net)
        if value not in (0, mask):
            new_values.setdefault(value, net)

    best = None
    tried = 0
    for net in candidates:
        if tried >= tries or (best is not None and reach[net] < len(best["covered"])):
            break
        order, cone_nets = fanout_order(old_model, net, outputs)
        if len(order) > 5000:
            continue
        covered = [changed_by_net[name] for name in cone_nets if name in changed_by_net]
        if not covered:
            continue
        tried += 1

        # The values this net may take, pattern by pattern, for every function it reaches to come out right
        allowed = [0, 0]
        for level, forced in ((0, 0), (1, mask)):
            values = {net: forced}

            def value_of(name):
                return values[name] if name in values else old_model.value(name)

            for kind, owner in order:
                if kind == "assign":
                    values[owner] = value_of(old_model.driver[owner][1])
                    continue
                instance = old_model.netlist.instances[owner]
                cell = cell_of(cells, instance.master)
                inputs = {pin: value_of(bits[0]) for pin, bits in instance.pins.items()
                          if bits and cell.directions.get(pin) == "input"}
                for key, output in outputs[owner]:
                    values[output] = evaluate(cell.functions[key], inputs, mask)
            good = mask
            for name in cone_nets:
                for key, target in targets_by_net.get(name, []):
                    good &= ~(value_of(name) ^ target) & mask
                if not good:
                    break
            allowed[level] = good
        must_one = ~allowed[0] & mask
        must_zero = ~allowed[1] & mask
        if must_one & must_zero:
            continue

        # Functions that fit: a net of the layout outside the cone, or nets of the changed netlist
        exclude = frozenset(cone_nets)
        options = []
        for signature, nets in index.by_signature.items():
            for inverted, value in ((0, signature), (1, signature ^ mask)):
                if value & must_one == must_one and not value & must_zero and index.nets(signature, exclude):
                    options.append(("layout", value))
        for value, new_net in new_values.items():
            for inverted, candidate in ((0, value), (1, value ^ mask)):
                if candidate & must_one == must_one and not candidate & must_zero:
                    options.append(("new", new_net, inverted))
            if len(options) > 40:
                break
        if not options:
            continue

        # What the covered functions cost at their own inputs
        subset = {key: changed[key] for key in covered}
        root_nets, root_side = root_targets(subset, old_model, places)
        try:
            to_beat = len(solve_at_roots(new_model, cells, index, library, kinds, root_nets, root_side)["gates"])
        except ValueError:
            to_beat = MAX_NODES
        moved = [[owner, key] for owner, key in old_model.loads.get(net, [])
                 if owner not in ("port", "assign") and key not in SCAN_PINS and key not in CLOCK_PINS]
        if not moved:
            continue
        for option in options:
            try:
                builder = Builder(new_model, cells, index, exclude, limit=200)
                if option[0] == "new":
                    literal = builder.literal(option[1]) ^ option[2]
                else:
                    literal = builder.graph.leaf(option[1])
                gates, results = map_literals(builder.graph, index, library, kinds, {net: literal}, exclude)
            except ValueError:
                continue
            saving = to_beat - len(gates)
            if saving <= 0 or (best is not None and (len(covered), saving) <= (len(best["covered"]), best["saving"])):
                continue
            place = centroid([places.center(owner) for owner, key in moved])
            target = {"pins": moved, "net": net, "root": f"loads of {net}", "place": place, "through_buffers": False}
            best = {"graph": builder.graph, "gates": gates, "results": results, "targets": {net: target},
                    "exclude": exclude, "covered": covered, "saving": saving}
            log(f"net {net}: {len(moved)} loads onto {len(gates)} spare gates fix {len(covered)} functions "
                f"({to_beat} gates at their inputs)")
            if len(gates) <= 1:
                break
    log(f"{tried} nets of the layout tried for a change of their own")
    return best


# Layout pins that take a changed root's new function

def buffer_like(master):
    return master.startswith(("BUF", "HB"))


def layout_root(model, key, old_net):
    """The pin to move, back past single-load buffers (hold repair), with the function's inversion"""
    owner, pin = key
    inverted = 0
    if owner == "port":
        net = old_net
        while model.driver.get(net, (None,))[0] == "assign":
            net = model.driver[net][1]
        driver, _ = model.driver[net]
        instance = model.netlist.instances.get(driver)
        if instance is None or not (buffer_like(instance.master) or instance.master.startswith("INV")):
            raise ValueError(f"output port {pin} has no buffer at its pin")
        inverted = 1 if instance.master.startswith("INV") else 0
        owner, pin = driver, "A"
    net = model.pin_net(owner, pin)
    while True:
        driver = model.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            break
        instance = model.netlist.instances[driver[0]]
        if not buffer_like(instance.master) or len(model.loads.get(net, [])) != 1:
            break
        owner, pin = driver[0], "A"
        net = model.pin_net(owner, pin)
    return owner, pin, net, inverted


# The change

def root_targets(changed, model, places):
    """The layout pin that takes each changed function, and the changed netlist's net of it"""
    root_nets = {}
    targets = {}
    for key, ((new_owner, new_net), (old_owner, old_net)) in changed.items():
        owner, pin, layout_net, inverted = layout_root(model, (old_owner, key[1]), old_net)
        name = f"{owner}/{pin}"
        root = f"{old_owner}/{key[1]}" if old_owner != "port" else key[1]
        targets[name] = {"pins": [[owner, pin]], "net": layout_net, "root": root, "covers": [key],
                         "place": places.center(owner), "through_buffers": name != f"{old_owner}/{key[1]}"}
        root_nets[name] = (new_net, inverted)
    return root_nets, targets


def connect_gates(solution, index, kinds, spares, used, report, mask):
    """Place a solution's gates on the nearest free spares, from its loads back, and list the pin moves"""
    graph, gates, results, targets = solution["graph"], solution["gates"], solution["results"], solution["targets"]
    exclude = solution["exclude"]
    first_net = len(report["spares"])
    for name, source in results.items():
        if source[0] == "gate":
            gates[source[1]].loads.append(("root", name))
    for gate in gates:
        for source in gate.inputs:
            if source[0] == "gate":
                gates[source[1]].loads.append(("gate", gate.index))
    placed = {}

    def load_point(load):
        if load[0] == "root":
            return targets[load[1]]["place"]
        return placed.get(load[1], {}).get("place")

    def input_point(source, near):
        if source[0] == "net":
            signature = graph.signatures[source[1]] ^ (mask if source[2] else 0)
            return index.driver_place(index.nearest(signature, near, exclude))
        if source[0] == "gate":
            return placed.get(source[1], {}).get("place")
        return None

    for gate in reversed(gates):
        loads = [load_point(load) for load in gate.loads]
        near = centroid(loads)
        target = centroid(loads + [input_point(source, near) for source in gate.inputs])
        candidates = [spare for spare in spares[gate.kind] if spare["name"] not in used]
        if not candidates:
            raise ValueError(f"no free spare {gate.kind} is left")
        spare = min(candidates, key=lambda spare: (distance(spare["place"], target), spare["name"]))
        used.add(spare["name"])
        placed[gate.index] = spare

    # Pick each input net nearest its spare
    gate_nets = {gate.index: f"eco_net_{first_net + gate.index}" for gate in gates}

    def net_of(source, near):
        if source[0] == "gate":
            return gate_nets[source[1]]
        if source[0] == "net":
            signature = graph.signatures[source[1]] ^ (mask if source[2] else 0)
            return index.nearest(signature, near, exclude)
        return nearest_tie(spares, near)

    changes = []
    for gate in gates:
        spare = placed[gate.index]
        inputs = []
        for pin, source in zip(kinds[gate.kind][0], gate.inputs):
            net = net_of(source, spare["place"])
            changes.append(("connect", spare["name"], pin, net))
            inputs.append((pin, net, source[0] == "gate"))
        changes.append(("connect", spare["name"], kinds[gate.kind][1], gate_nets[gate.index]))
        report["spares"].append({"name": spare["name"], "master": spare["master"], "place": spare["place"],
                                 "net": gate_nets[gate.index], "inputs": inputs, "loads": []})
    for name, source in results.items():
        target = targets[name]
        net = net_of(source, target["place"])
        for owner, pin in target["pins"]:
            changes.append(("connect", owner, pin, net))
        entry = dict(target, new_net=net)
        entry.pop("covers", None)
        report["roots"].append(entry)
    return changes


def prove(new_model, layout_model, changes, report, modules=(), seconds=90):
    """Prove exactly every register, macro pin and port that a moved pin reaches, and those of the changed
    modules as far as time allows; the mismatches with a witness"""
    outputs = combinational_outputs(layout_model)
    touched = {change[3] for change in changes if change[0] == "connect"}
    reached = set()
    for net in touched:
        order, nets = fanout_order(layout_model, net, outputs)
        reached |= nets
    new_roots = roots(new_model)
    layout_roots = roots(layout_model)
    keys = [key for key, (owner, net) in layout_roots.items() if net in reached and key in new_roots]
    nearby = [key for key in sorted(layout_roots) if key in new_roots and key not in keys
              and key[0].split(".")[0] in modules]
    mismatches = []
    proved = 0
    unproved = []
    started = time.time()
    for number, key in enumerate(keys + nearby):
        if number >= len(keys) and time.time() - started > seconds:
            unproved.extend(nearby[number - len(keys):])
            break
        bdd = Bdd(limit=400000 if number < len(keys) else 50000)
        held = {name: level for name, level in HOLD.items()}
        try:
            changed_side = net_bdd(new_model, new_roots[key][1], bdd, {}, held)
            layout_side = net_bdd(layout_model, layout_roots[key][1], bdd, {}, held)
        except BddLimit:
            unproved.append(key)
            continue
        difference = bdd.ite(changed_side, bdd.negate(layout_side), layout_side)
        if difference:
            mismatches.append((key, bdd.witness(difference)))
        else:
            proved += 1
    log(f"{proved} of {len(keys) + len(nearby)} functions that the moves reach or that lie in the changed modules "
        f"({', '.join(sorted(modules)) or 'none'}) proved equal, {len(mismatches)} differ, {len(unproved)} not proved")
    report["proved"] = proved
    report["reached"] = len(keys) + len(nearby)
    report["modules"] = sorted(modules)
    report["unproved"] = [f"{key[0]}/{key[1]}" for key in unproved]
    return mismatches


def modules_of(keys):
    return {key[0].split(".")[0] for key in keys if key[0] != "port" and "." in key[0]}


def plan(args):
    started = time.time()
    lefs = [os.path.join(PLATFORM, "lef", name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")] + args.lef
    cells = kit_cells(PLATFORM, args.lib)
    log(f"read {len(cells)} cells")
    changed_netlist = Netlist(args.synth)
    released = Netlist(args.netlist)
    log(f"read {len(changed_netlist.instances)} cells of {args.synth} and {len(released.instances)} of {args.netlist}")

    # Identification bits, set on the released netlist first
    moves = id_changes(released, changed_netlist) if args.level == "mxu_cluster" else []
    for move in moves:
        log(f"identification bit {move['bit']}: {move['from']} to {move['to']}")

    places = Places(args.def_file, lefs)
    kinds = spare_kinds(cells, SPARE_MASTERS)
    library = Library(kinds)

    # Work out the change, prove it exactly, and start again with the witness of any mismatch among the
    # patterns, since random patterns can miss a rare decode that tells two nets apart
    witnesses = []
    for attempt in range(1, 7):
        new_model = Model(changed_netlist, cells).simulate(held_patterns(args.seed, HOLD, witnesses=witnesses))
        old_model = Model(released, cells).simulate(new_model.patterns)
        mask = new_model.patterns.mask
        changed, missing, compared = compare(new_model, old_model)
        if missing:
            raise ValueError(f"{len(missing)} registers, macro pins or ports of the changed RTL are not in the "
                             f"layout, such as {missing[:5]}; spare gates hold no state")
        log(f"{compared} registers, macro pins and ports compared, {len(changed)} changed")
        for key in changed:
            log(f"changed: {key[0]}/{key[1]}")
        first_changed = list(changed)
        spares = free_spares(old_model, places)
        report = {"level": args.level, "spares": [], "roots": [], "id_bits": moves, "compared": compared,
                  "changed": [f"{key[0]}/{key[1]}" for key in changed]}
        changes = []
        undo = []
        used = set()

        # Fix the changed functions in rounds, each on the netlist as the rounds before left it
        for round_number in range(1, 7):
            if round_number > 1:
                old_model = Model(released, cells).simulate(new_model.patterns)
                changed, missing, _ = compare(new_model, old_model)
            if not changed:
                break
            log(f"round {round_number}: {len(changed)} functions to fix")
            index = LayoutIndex(old_model, places, mask)

            # Fix each changed register, pin or port at its own input
            root_nets, targets = root_targets(changed, old_model, places)
            best = solve_at_roots(new_model, cells, index, library, kinds, root_nets, targets)
            log(f"fixed at the changed inputs: {len(best['gates'])} spare gates")

            # Or change one net of the layout in the way of some of them, where that is cheaper
            if best["gates"]:
                internal = solve_at_net(new_model, old_model, cells, index, library, kinds, changed, places)
                if internal is not None:
                    best = internal
            log(f"round {round_number}: {len(best['gates'])} spare gates for {len(best['covered'])} functions")

            round_changes = connect_gates(best, index, kinds, spares, used, report, mask)
            for change in round_changes:
                undo.append(set_pin(released.instances[change[1]], change[2],
                                    change[3] if change[0] == "connect" else None))
            changes.extend(round_changes)
        else:
            raise ValueError("functions are still changed after the last round")

        # Prove every function that the moved pins reach
        mismatches = prove(new_model, Model(released, cells), changes, report, modules_of(first_changed))
        if not mismatches:
            break
        for key, witness in mismatches[:16]:
            log(f"attempt {attempt}: {key[0]}/{key[1]} differs on a rare pattern, which joins the patterns")
            witnesses.append(witness)
        for instance, pin, bits in reversed(undo):
            instance.pins[pin] = bits
    else:
        raise ValueError("the change still differs from the changed RTL after the last attempt")
    for move in moves:
        changes.append(("disconnect", *move["disconnect"], ""))
        changes.append(("connect", *move["connect"], move["net"]))
    log(f"mapped onto {len(report['spares'])} spare gates")

    # Distances from each spare to what it serves
    by_net = {entry["net"]: entry for entry in report["spares"]}
    for entry in report["spares"]:
        for pin, net, from_gate in entry["inputs"]:
            if from_gate:
                by_net[net]["loads"].append(entry["name"])
    for root in report["roots"]:
        if root["new_net"] in by_net:
            by_net[root["new_net"]]["loads"].append(root["root"])
    for entry in report["spares"]:
        served = []
        for load in entry["loads"]:
            spare_load = next((item for item in report["spares"] if item["name"] == load), None)
            if spare_load:
                served.append((load, distance(entry["place"], spare_load["place"])))
            else:
                root = next(item for item in report["roots"] if item["root"] == load)
                served.append((load, distance(entry["place"], root["place"])))
        entry["served"] = served
        drivers = []
        for pin, net, from_gate in entry["inputs"]:
            if from_gate:
                spare_driver = by_net[net]
                drivers.append((net, spare_driver["name"], distance(entry["place"], spare_driver["place"])))
            elif net in old_model.driver and old_model.driver[net][0] not in ("port", "assign"):
                driver = old_model.driver[net][0]
                drivers.append((net, driver, distance(entry["place"], places.center(driver))))
            else:
                drivers.append((net, "tie", 0.0))
        entry["drivers"] = drivers

    # Compare every function on fresh patterns too, for what the moves do not reach
    for seed in (args.seed + 100, args.seed + 200):
        new_model = Model(changed_netlist, cells).simulate(held_patterns(seed, HOLD))
        old_model = Model(released, cells).simulate(new_model.patterns)
        left, missing, _ = compare(new_model, old_model)
        if left or missing:
            raise ValueError(f"the moves leave {len(left)} functions changed, such as {list(left)[:5]}")
    log("the moved netlist matches the changed RTL's on fresh patterns")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "eco_changes.txt"), "w") as handle:
        handle.write(f"# pin moves written by scripts/logic_eco.py for {args.level}\n")
        for change in changes:
            handle.write(" ".join("{" + word + "}" for word in change) + "\n")
    report["seconds"] = round(time.time() - started, 1)
    with open(os.path.join(args.out, "eco_plan.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"{len(changes)} pin moves in {os.path.join(args.out, 'eco_changes.txt')}")


_input_cache = {}


def _inputs(tree):
    key = id(tree)
    if key not in _input_cache:
        _input_cache[key] = tree_inputs(tree)
    return _input_cache[key]


def set_pin(instance, pin, net):
    """Connect a pin, or a bit of a bus pin, to a net, or leave it open with None; returns how to undo it"""
    base = pin.split("[")[0]
    if pin not in instance.pins and base in instance.pins and pin != base:
        bits = list(instance.pins[base])
        undo = (instance, base, list(bits))
        position = len(bits) - 1 - int(pin[len(base) + 1:-1])
        bits[position] = net if net is not None else f"open:{instance.name}:{pin}"
        instance.pins[base] = bits
        return undo
    undo = (instance, pin, instance.pins.get(pin, []))
    instance.pins[pin] = [net] if net is not None else []
    return undo


def free_spares(model, places):
    spares = {kind: [] for kind in SPARE_MASTERS}
    for name, instance in model.netlist.instances.items():
        found = SPARE.match(name)
        if not found or found.group(2) == "tie":
            continue
        kind = found.group(2)
        cell = model.cell(instance)
        tie = f"spare_{found.group(1)}_tie0"
        free = True
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction == "output" and bits and model.loads.get(bits[0]):
                free = False
            if direction == "input" and bits != [tie]:
                free = False
        if free:
            spares[kind].append({"name": name, "master": instance.master, "place": places.center(name), "tie": tie})
    return spares


def nearest_tie(spares, point):
    ties = [spare for kind in spares.values() for spare in kind]
    return min(ties, key=lambda spare: distance(spare["place"], point))["tie"]


# Check of the ECO's netlist and placement

def check(args):
    cells = kit_cells(PLATFORM, args.lib)
    changed_netlist = Netlist(args.synth)
    layout = Netlist(args.netlist)
    failures = 0
    for seed in args.seeds:
        new_model = Model(changed_netlist, cells).simulate(held_patterns(seed, HOLD))
        old_model = Model(layout, cells).simulate(new_model.patterns)
        changed, missing, compared = compare(new_model, old_model)
        log(f"seed {seed}: {compared} registers, macro pins and ports compared, {len(changed)} differ, "
            f"{len(missing)} missing")
        for key in list(changed)[:10] + missing[:10]:
            log(f"  differs: {key[0]}/{key[1]}")
        failures += len(changed) + len(missing)
    # Prove exactly what the moved pins reach
    if args.changes:
        with open(args.changes) as handle:
            changes = [tuple(re.findall(r"\{([^}]*)\}", line)) for line in handle if line.startswith("{")]
        modules = set()
        if args.plan:
            with open(args.plan) as handle:
                modules = set(json.load(handle).get("modules", []))
        mismatches = prove(Model(changed_netlist, cells), Model(layout, cells), changes, {}, modules)
        for key, witness in mismatches[:10]:
            log(f"  differs: {key[0]}/{key[1]}")
        failures += len(mismatches)
    if args.level == "mxu_cluster":
        new_id = id_value(changed_netlist)
        layout_id = id_value(layout)
        log(f"IDCODE bits on identification cells: 0x{layout_id:08X} in the layout, 0x{new_id:08X} in the changed RTL")
        failures += new_id != layout_id

    # Same cells in the same places
    if args.released_def and args.def_file:
        released, _ = read_components(args.released_def)
        final, _ = read_components(args.def_file)
        added = sorted(set(final) - set(released))
        removed = sorted(set(released) - set(final))
        moved = sorted(name for name in set(final) & set(released)
                       if released[name][:4] != final[name][:4])
        log(f"cells added {len(added)}, removed {len(removed)}, moved or changed {len(moved)}")
        for name in (added + removed + moved)[:10]:
            log(f"  cell: {name}")
        failures += len(added) + len(removed) + len(moved)

        # Nets whose connections or wires differ from the release
        released_nets = read_net_wires(args.released_def)
        final_nets = read_net_wires(args.def_file)
        rerouted = sorted(name for name in final_nets if released_nets.get(name) != final_nets[name])
        gone = sorted(set(released_nets) - set(final_nets))
        log(f"nets rerouted or new {len(rerouted)}, removed {len(gone)}")
        if args.rerouted:
            with open(args.rerouted, "w") as handle:
                handle.write("# nets whose connections or wires differ from the release, written by scripts/logic_eco.py\n")
                for name in rerouted:
                    handle.write(f"{name}{'' if name in released_nets else ' (new)'}\n")
        failures += len(gone)
    if failures:
        log(f"check FAILED: {failures} differences")
        sys.exit(1)
    log("check passed")


# Design description of the changed RTL

def design(args):
    with open(args.design) as handle:
        description = json.load(handle)
    rtl = os.path.join(args.out, "rtl")

    def moved(path):
        if path.startswith("rtl/"):
            copy = os.path.join(rtl, path[len("rtl/"):])
            if not os.path.exists(copy):
                raise ValueError(f"{copy} is missing from the patched copy")
            return copy
        return path

    description["files"] = [moved(path) for path in description["files"]]
    if description.get("bench"):
        description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
    target = os.path.join(args.out, "design.json")
    with open(target, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    print(" ".join(description["files"]))


# Report

def write_report(args):
    with open(os.path.join(args.out, "eco_plan.json")) as handle:
        report = json.load(handle)
    lengths = {}
    routed_path = os.path.join(args.out, "eco_routed.txt")
    if os.path.exists(routed_path):
        with open(routed_path) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#"):
                    lengths[words[0].replace("\\", "")] = " ".join(words[1:])
    rerouted = []
    rerouted_path = os.path.join(args.out, "eco_rerouted.txt")
    if os.path.exists(rerouted_path):
        with open(rerouted_path) as handle:
            rerouted = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    lines = [f"Logic ECO of {report['level']}, written by scripts/logic_eco.py", ""]
    lines.append(f"Patch: {args.patch}")
    lines.append(f"Registers, macro pins and ports compared: {report['compared']}, changed: {len(report['changed'])}")
    for name in report["changed"]:
        lines.append(f"  {name}")
    unproved = report.get("unproved", [])
    lines.append(f"Functions that the moves reach or that lie in the changed modules "
                 f"({', '.join(report.get('modules', [])) or 'none'}): {report.get('reached', 0)}, proved equal to the "
                 f"changed RTL's by decision diagrams: {report.get('proved', 0)}, not proved: {len(unproved)}")
    lines.append("")
    lines.append("Pins moved onto the new logic")
    for root in report["roots"]:
        through = " (ahead of its buffers)" if root["through_buffers"] else ""
        pins = ", ".join(f"{owner}/{pin}" for owner, pin in root["pins"])
        lines.append(f"  {pins}{through}: from {root['net']} to {root['new_net']}")
    lines.append("")
    lines.append(f"Spares used: {len(report['spares'])}")
    if report["spares"]:
        lines.append(f"  {'spare':<22} {'master':<20} {'x um':>8} {'y um':>8}  feeds (um)  |  input drivers (um)")
    for spare in report["spares"]:
        x, y = spare["place"]
        served = ", ".join(f"{name} {value:.1f}" for name, value in spare["served"])
        drivers = ", ".join(f"{driver} {value:.1f}" for net, driver, value in spare["drivers"])
        lines.append(f"  {spare['name']:<22} {spare['master']:<20} {x:8.3f} {y:8.3f}  {served}  |  {drivers}")
    lines.append("")
    lines.append(f"ID bits changed: {len(report['id_bits'])}")
    for move in report["id_bits"]:
        lines.append(f"  bit {move['bit']}: {move['from']} to {move['to']}, net {move['net']} moved to "
                     f"{move['connect'][0]}/{move['connect'][1]}")
    lines.append("")
    lines.append(f"Nets rerouted (connections or wires differ from the release): {len(rerouted)}")
    for name in rerouted:
        lines.append(f"  {name}  {lengths.get(name, 'not touched by the ECO, rerouted by detailed routing')}")
    lines.append("")
    for path in args.extra:
        if os.path.exists(path):
            with open(path) as handle:
                lines.extend(line.rstrip() for line in handle)
            lines.append("")
    if args.started:
        lines.append(f"Run time: {time.time() - args.started:.0f} s from the patch to the views "
                     f"(netlist analysis {report['seconds']} s)")
    target = os.path.join(args.out, "eco_report.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser(description="Logic ECO of a routed level on its spare cells")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plan", help="work out the change and its spare gates")
    command.add_argument("--level", required=True)
    command.add_argument("--synth", required=True, help="netlist of the changed RTL")
    command.add_argument("--netlist", required=True, help="released routed netlist")
    command.add_argument("--def", dest="def_file", required=True, help="released routed DEF")
    command.add_argument("--lib", action="append", default=[], help="Liberty of a hardened block")
    command.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="compare the ECO's netlist with the changed RTL's")
    command.add_argument("--level", required=True)
    command.add_argument("--synth", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--released-def")
    command.add_argument("--def", dest="def_file")
    command.add_argument("--lib", action="append", default=[])
    command.add_argument("--seeds", type=int, nargs="+", default=[7, 11])
    command.add_argument("--rerouted", help="file for the list of nets that differ from the release")
    command.add_argument("--changes", help="the pin moves, whose reach is proved exactly")
    command.add_argument("--plan", help="the plan, whose changed modules are proved as far as time allows")

    command = commands.add_parser("design", help="design description of the patched RTL; prints its files")
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="write eco_report.txt")
    command.add_argument("--out", required=True)
    command.add_argument("--patch", default="")
    command.add_argument("--started", type=float)
    command.add_argument("--extra", nargs="*", default=[])

    args = parser.parse_args()
    try:
        {"plan": plan, "check": check, "design": design, "report": write_report}[args.command](args)
    except (ValueError, KeyError) as error:
        log(f"error: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
