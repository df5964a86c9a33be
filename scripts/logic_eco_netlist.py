"""Gate-level netlists, cell functions, simulation and decision diagrams"""

import gzip
import hashlib
import os
import random
import re


# Cell functions from Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.sequential = False


LIB_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)')
LIB_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIB_SEQUENTIAL = re.compile(r'^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(')


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        cell = None
        group = None
        with open_text(path) as text:
            for line in text:
                found = LIB_GROUP.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        group = None
                    elif cell is not None:
                        group = (kind, name)
                    continue
                if cell is None:
                    continue
                found = LIB_DIRECTION.match(line)
                if found and group:
                    if group[0] == "bus":
                        cell.buses[group[1]] = found.group(1)
                    else:
                        cell.directions[group[1]] = found.group(1)
                    continue
                found = LIB_FUNCTION.match(line)
                if found and group and group[0] == "pin":
                    cell.functions[group[1]] = parse_function(found.group(1))
                    continue
                if LIB_SEQUENTIAL.match(line):
                    cell.sequential = True
    return cells


def kit_cells(platform, extra=()):
    """The kit's cells of the slow corner, RVT, with the other threshold voltages by name"""
    folder = os.path.join(platform, "lib", "NLDM")
    paths = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
             if "_RVT_SS_nldm_2" in name and not name.startswith("asap7sc7p5t_DFFHQN")]
    paths.append(os.path.join(folder, "fakeram_256x64.lib"))
    return read_liberty(paths + list(extra))


def cell_of(cells, master):
    if master in cells:
        return cells[master]
    for suffix in ("_L", "_SL"):
        if master.endswith(suffix):
            rvt = master[:-len(suffix)] + "_R"
            if rvt in cells:
                return cells[rvt]
    raise KeyError(f"no Liberty cell for {master}")


def pin_direction(cell, pin):
    if pin in cell.directions:
        return cell.directions[pin]
    base = pin.split("[")[0]
    if base in cell.buses:
        return cell.buses[base]
    if base in cell.directions:
        return cell.directions[base]
    raise KeyError(f"no pin {pin} on {cell.name}")


# Boolean expressions of Liberty functions, as trees of tuples

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^"):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            tree_inputs(child, found)
    return found


# Flat gate-level Verilog

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|.)", re.S)


def verilog_tokens(text):
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith("/*") or token.startswith("//") or token.isspace() or token == "":
            continue
        yield token[1:] if token.startswith("\\") else token


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def register_key(name):
    """A register's name less the suffix that synthesis gives its kind and reset value"""
    return REGISTER_SUFFIX.sub("", name)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            tokens = list(verilog_tokens(handle.read()))
        position = 0
        widths = {}

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def skip_statement():
            nonlocal position
            while tokens[position] != ";":
                position += 1
            position += 1

        def range_bits(start):
            nonlocal position
            if tokens[position] != "[":
                return None
            high = int(tokens[position + 1])
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))

        def reference():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(reference())
                    token = take()
                    if token == "}":
                        return bits
            if "'" in token:
                size, value = token.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                digits = digits.zfill(int(size))[-int(size):]
                return [f"1'b{digit}" for digit in digits]
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position_end = position + 5
                    step = -1 if high >= low else 1
                    bits = [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    position_end = position + 3
                    bits = [f"{token}[{high}]"]
                advance(position_end)
                return bits
            if token in widths:
                return [f"{token}[{bit}]" for bit in widths[token]]
            return [token]

        def advance(to):
            nonlocal position
            position = to

        while position < len(tokens):
            token = take()
            if token in ("module",):
                skip_statement()
            elif token in ("input", "output", "wire", "inout"):
                bits = range_bits(position)
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if bits is not None:
                        widths[name] = bits
                    expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if token == "input":
                        self.inputs.extend(expanded)
                    elif token == "output":
                        self.outputs.extend(expanded)
            elif token == "assign":
                left = reference()
                take()
                right = reference()
                take()
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                break
            else:
                master = token
                if tokens[position] == "#":
                    raise ValueError(f"{path}: parameters on {master} are not expected in a flat netlist")
                instance = Instance(take(), master)
                take()
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = reference()
                    take()
                    instance.pins[pin] = bits
                take()
                self.instances[instance.name] = instance


# Bit-parallel simulation

class Patterns:
    """Random leaf values shared by the netlists: one half uniform, the rest biased so that rare decodes occur,
    and the top bits from witnesses of earlier mismatches"""

    def __init__(self, seed, width=4096):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.held = {}
        self.witnesses = []

    def value(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        if key not in self.values:
            self.values[key] = self.draw(key)
            for index, witness in enumerate(self.witnesses):
                bit = 1 << (self.width - 1 - index)
                if key in witness:
                    self.values[key] = (self.values[key] & ~bit) | (bit if witness[key] else 0)
        return self.values[key]

    def draw(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        draw = random.Random(digest)
        half = self.width // 2
        value = draw.getrandbits(half)
        for segment in range(4):
            bits = half // 4
            depth = draw.choice((1, 2, 3, 5))
            word = draw.getrandbits(bits)
            for _ in range(depth - 1):
                word &= draw.getrandbits(bits)
            if depth > 1 and draw.random() < 0.5:
                word ^= (1 << bits) - 1
            value |= word << (half + segment * bits)
        return value


class Model:
    """A netlist's drivers and loads, evaluated on demand"""

    def __init__(self, netlist, cells, hold=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.sequential = set()
        self.blocks = set()
        for instance in netlist.instances.values():
            cell = self.cell(instance)
            if cell is None:
                continue
            if cell.sequential:
                self.sequential.add(instance.name)
            elif not cell.functions and cell.name in cells:
                self.blocks.add(instance.name)
            for pin, bits in instance.pins.items():
                keys = self.pin_keys(pin, bits)
                direction = pin_direction(cell, pin)
                for key, net in zip(keys, bits):
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, key)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, key))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for port in netlist.inputs:
            self.driver.setdefault(port, ("port", port))
        for port in netlist.outputs:
            self.loads.setdefault(port, []).append(("port", port))
        self.hold = set(hold)

    def cell(self, instance):
        try:
            return cell_of(self.cells, instance.master)
        except KeyError:
            return None

    @staticmethod
    def pin_keys(pin, bits):
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]

    def pin_net(self, instance_name, key):
        instance = self.netlist.instances[instance_name]
        if key in instance.pins:
            bits = instance.pins[key]
            return bits[0] if bits else None
        base, index = key[:-1].split("[")
        bits = instance.pins.get(base, [])
        position = len(bits) - 1 - int(index)
        return bits[position] if 0 <= position < len(bits) else None

    def simulate(self, patterns):
        self.patterns = patterns
        self.values = {"1'b0": 0, "1'b1": patterns.mask}
        return self

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        mask = self.patterns.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                values[current] = self.patterns.value(f"undriven:{current}")
                stack.pop()
                continue
            owner, key = source
            if owner == "port":
                values[current] = self.patterns.value(f"port:{key}")
                stack.pop()
                continue
            if owner == "assign":
                if key in values:
                    values[current] = values[key]
                    stack.pop()
                else:
                    stack.append(key)
                continue
            instance = self.netlist.instances[owner]
            cell = cell_of(self.cells, instance.master)
            function = cell.functions.get(key)
            if cell.sequential or function is None:
                values[current] = self.patterns.value(f"state:{register_key(owner)}:{key}")
                stack.pop()
                continue
            inputs = {}
            missing = []
            for pin in tree_inputs(function):
                bits = instance.pins.get(pin, [])
                if not bits:
                    inputs[pin] = self.patterns.value(f"open:{owner}:{pin}")
                    continue
                if bits[0] in values:
                    inputs[pin] = values[bits[0]]
                else:
                    missing.append(bits[0])
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluate(function, inputs, mask)
            stack.pop()
        return values[net]


def held_patterns(seed, hold, width=4096, witnesses=()):
    patterns = Patterns(seed, width)
    patterns.witnesses = list(witnesses)
    for name, level in hold.items():
        patterns.held[f"port:{name}"] = level
    return patterns


# Exact comparison with binary decision diagrams

class BddLimit(Exception):
    pass


class Bdd:
    """Reduced ordered decision diagrams; node 0 is false and node 1 is true"""

    def __init__(self, limit=400000):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.computed = {}
        self.levels = {}
        self.keys = []

    def variable(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.keys)
            self.keys.append(key)
        return self.make(self.levels[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            if node > self.limit:
                raise BddLimit()
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def ite(self, first, second, third):
        if first == 1:
            return second
        if first == 0:
            return third
        if second == third:
            return second
        if second == 1 and third == 0:
            return first
        key = (first, second, third)
        if key in self.computed:
            return self.computed[key]
        level = min(self.nodes[first][0], self.nodes[second][0], self.nodes[third][0])
        parts = []
        for branch in (1, 2):
            parts.append(self.ite(*(self.nodes[node][branch] if self.nodes[node][0] == level else node
                                    for node in (first, second, third))))
        result = self.make(level, parts[0], parts[1])
        self.computed[key] = result
        return result

    def negate(self, node):
        return self.ite(node, 0, 1)

    def tree(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.tree(tree[1], values))
        left = self.tree(tree[1], values)
        right = self.tree(tree[2], values)
        if kind == "and":
            return self.ite(left, right, 0)
        if kind == "or":
            return self.ite(left, 1, right)
        return self.ite(left, self.negate(right), right)

    def witness(self, node):
        """One assignment of the variables that makes node true"""
        found = {}
        while node > 1:
            level, low, high = self.nodes[node]
            if high != 0:
                found[self.keys[level]] = 1
                node = high
            else:
                found[self.keys[level]] = 0
                node = low
        return found


def net_bdd(model, net, bdd, memo, held):
    """The diagram of a net over the leaves that the simulation draws its patterns for"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            memo[current] = int(current[-1])
            stack.pop()
            continue
        source = model.driver.get(current)
        if source is None:
            memo[current] = bdd.variable(f"undriven:{current}")
            stack.pop()
            continue
        owner, key = source
        if owner == "port":
            memo[current] = held[key] if key in held else bdd.variable(f"port:{key}")
            stack.pop()
            continue
        if owner == "assign":
            if key in memo:
                memo[current] = memo[key]
                stack.pop()
            else:
                stack.append(key)
            continue
        instance = model.netlist.instances[owner]
        cell = cell_of(model.cells, instance.master)
        function = cell.functions.get(key)
        if cell.sequential or function is None:
            memo[current] = bdd.variable(f"state:{register_key(owner)}:{key}")
            stack.pop()
            continue
        inputs = {}
        missing = []
        for pin in tree_inputs(function):
            bits = instance.pins.get(pin, [])
            if not bits:
                inputs[pin] = bdd.variable(f"open:{owner}:{pin}")
            elif bits[0] in memo:
                inputs[pin] = memo[bits[0]]
            else:
                missing.append(bits[0])
        if missing:
            stack.extend(missing)
            continue
        memo[current] = bdd.tree(function, inputs)
        stack.pop()
    return memo[net]
