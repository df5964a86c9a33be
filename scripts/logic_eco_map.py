"""New logic as an and-inverter graph, mapped onto the spare gate kinds"""

import itertools

from logic_eco_netlist import evaluate, tree_inputs

VARIABLES = (0xAAAA, 0xCCCC, 0xF0F0, 0xFF00)
MAX_CUT = 4
MAX_CUTS = 40


def table_mask(size):
    return (1 << (1 << size)) - 1


class Graph:
    """Literals are 2 * node + inversion; node 0 is the constant 0"""

    def __init__(self, mask):
        self.mask = mask
        self.fanins = [None]
        self.signatures = [0]
        self.leaves = {}
        self.hashed = {}

    def signature(self, literal):
        value = self.signatures[literal >> 1]
        return value ^ self.mask if literal & 1 else value

    def leaf(self, signature):
        """A cut point, keyed by its signature up to inversion"""
        canonical = min(signature, signature ^ self.mask)
        if canonical not in self.leaves:
            self.leaves[canonical] = len(self.fanins)
            self.fanins.append(None)
            self.signatures.append(canonical)
        return 2 * self.leaves[canonical] + (signature != canonical)

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0:
            return 0
        if first == 1:
            return second
        if first == second:
            return first
        if first ^ 1 == second:
            return 0
        key = (first, second)
        if key not in self.hashed:
            self.hashed[key] = len(self.fanins)
            self.fanins.append(key)
            self.signatures.append(self.signature(first) & self.signature(second))
        return 2 * self.hashed[key]

    def function(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.function(tree[1], inputs) ^ 1
        left = self.function(tree[1], inputs)
        right = self.function(tree[2], inputs)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.conjunction(left ^ 1, right ^ 1) ^ 1
        return self.conjunction(self.conjunction(left, right ^ 1) ^ 1, self.conjunction(left ^ 1, right) ^ 1) ^ 1


class Library:
    """Every way a spare gate kind can take a function of up to four cut points"""

    def __init__(self, kinds):
        self.kinds = kinds
        self.matches = {}
        for kind, (pins, output, tree) in kinds.items():
            size = len(pins)
            if size < 2:
                continue
            full = table_mask(size)
            for order in itertools.permutations(range(size)):
                for phases in range(1 << size):
                    values = {}
                    for pin, variable in zip(pins, order):
                        values[pin] = VARIABLES[variable] & full
                        if phases >> variable & 1:
                            values[pin] ^= full
                    table = evaluate(tree, values, full)
                    self.matches.setdefault((size, table), []).append((kind, order, phases, 0))
                    self.matches.setdefault((size, table ^ full), []).append((kind, order, phases, 1))


def cut_table(graph, node, cut):
    memo = {leaf: VARIABLES[index] for index, leaf in enumerate(cut)}

    def value(current):
        if current in memo:
            return memo[current]
        if current == 0:
            return 0
        first, second = graph.fanins[current]
        result = literal_value(first) & literal_value(second)
        memo[current] = result
        return result

    def literal_value(literal):
        result = value(literal >> 1)
        return result ^ 0xFFFF if literal & 1 else result

    return value(node) & table_mask(len(cut))


def reduce_support(table, cut):
    """Drop cut points that the function does not depend on"""
    kept = list(cut)
    index = 0
    while index < len(kept):
        size = len(kept)
        full = table_mask(size)
        variable = VARIABLES[index] & full
        shift = 1 << index
        low = table & (full ^ variable)
        high = (table & variable) >> shift
        if low == high:
            projected = 0
            position = 0
            for row in range(1 << size):
                if not row >> index & 1:
                    projected |= (table >> row & 1) << position
                    position += 1
            table = projected
            kept.pop(index)
        else:
            index += 1
    return table, tuple(kept)


class Mapping:
    """Cheapest cover of the graph's cones by spare gates, each node in either phase"""

    def __init__(self, graph, library, available):
        self.graph = graph
        self.library = library
        self.available = available
        self.cuts = {}
        self.cost = {}
        self.choice = {}

    def is_leaf(self, node):
        return self.graph.fanins[node] is None or node in self.available

    def node_cuts(self, node):
        if node in self.cuts:
            return self.cuts[node]
        if self.is_leaf(node) or node == 0:
            self.cuts[node] = [(node,)]
            return self.cuts[node]
        first, second = self.graph.fanins[node]
        found = set()
        for left in self.node_cuts(first >> 1):
            for right in self.node_cuts(second >> 1):
                merged = tuple(sorted(set(left) | set(right)))
                if len(merged) <= MAX_CUT:
                    found.add(merged)
        found = sorted(found, key=len)[:MAX_CUTS]
        self.cuts[node] = found + [(node,)]
        return self.cuts[node]

    def solve(self, node):
        if (node, 0) in self.cost:
            return
        if node == 0:
            self.cost[(0, 0)] = 0
            self.cost[(0, 1)] = 1
            self.choice[(0, 0)] = ("constant", 0)
            self.choice[(0, 1)] = ("inverter",)
            return
        if self.is_leaf(node):
            phases = self.available.get(node, set())
            for phase in (0, 1):
                if phase in phases:
                    self.cost[(node, phase)] = 0
                    self.choice[(node, phase)] = ("net",)
            for phase in (0, 1):
                if phase not in phases:
                    self.cost[(node, phase)] = 1
                    self.choice[(node, phase)] = ("inverter",)
            return
        best = {0: (float("inf"), None), 1: (float("inf"), None)}
        for cut in self.node_cuts(node):
            if cut == (node,):
                continue
            for leaf in cut:
                self.solve(leaf)
            table, reduced = reduce_support(cut_table(self.graph, node, cut), cut)
            if len(reduced) == 0:
                value = 0 if table == 0 else 1
                for phase in (0, 1):
                    cost = value ^ phase
                    if cost < best[phase][0]:
                        best[phase] = (cost, ("constant", value ^ phase))
                continue
            if len(reduced) == 1:
                inverted = 1 if table == 1 else 0
                leaf = reduced[0]
                for phase in (0, 1):
                    cost = self.cost[(leaf, phase ^ inverted)]
                    if cost < best[phase][0]:
                        best[phase] = (cost, ("alias", leaf, phase ^ inverted))
                continue
            for kind, order, phases, output in self.library.matches.get((len(reduced), table), []):
                cost = 1 + sum(self.cost[(leaf, phases >> index & 1)] for index, leaf in enumerate(reduced))
                if cost < best[output][0]:
                    best[output] = (cost, ("gate", kind, reduced, order, phases))
        for phase in (0, 1):
            self.cost[(node, phase)], self.choice[(node, phase)] = best[phase]
        for phase in (0, 1):
            if self.cost[(node, 1 - phase)] + 1 < self.cost[(node, phase)]:
                self.cost[(node, phase)] = self.cost[(node, 1 - phase)] + 1
                self.choice[(node, phase)] = ("inverter",)
        if self.choice[(node, 0)] is None and self.choice[(node, 1)] is None:
            raise ValueError(f"no cover of node {node} by the spare kinds")


class Gate:
    def __init__(self, index, kind, inputs, node, phase):
        self.index = index
        self.kind = kind
        self.inputs = inputs
        self.node = node
        self.phase = phase
        self.loads = []


def build_gates(mapping, kinds, roots):
    """Gates for each root literal: (node, phase) pairs that come from a net, a constant or a gate"""
    gates = []
    sources = {}

    def source(node, phase):
        key = (node, phase)
        if key in sources:
            return sources[key]
        choice = mapping.choice[key]
        if choice[0] == "net":
            sources[key] = ("net", node, phase)
        elif choice[0] == "constant" and choice[1] == 0:
            sources[key] = ("constant", 0)
        elif choice[0] == "constant":
            gate = Gate(len(gates), "inv", [("constant", 0)], node, phase)
            gates.append(gate)
            sources[key] = ("gate", gate.index)
        elif choice[0] == "alias":
            sources[key] = source(choice[1], choice[2])
        elif choice[0] == "inverter":
            driver = source(node, 1 - phase)
            gate = Gate(len(gates), "inv", [driver], node, phase)
            gates.append(gate)
            sources[key] = ("gate", gate.index)
        else:
            _, kind, cut, order, phases = choice
            pins = kinds[kind][0]
            inputs = [None] * len(pins)
            for position, variable in enumerate(order):
                inputs[position] = source(cut[variable], phases >> variable & 1)
            gate = Gate(len(gates), kind, inputs, node, phase)
            gates.append(gate)
            sources[key] = ("gate", gate.index)
        return sources[key]

    results = {}
    for name, literal in roots.items():
        mapping.solve(literal >> 1)
        results[name] = source(literal >> 1, literal & 1)
    return gates, results


def spare_kinds(cells, masters):
    kinds = {}
    for kind, master in masters.items():
        cell = cells[master]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        output = outputs[0]
        tree = cell.functions[output]
        pins = sorted(tree_inputs(tree))
        kinds[kind] = (pins, output, tree)
    return kinds
