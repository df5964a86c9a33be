"""Structural netlists and their scan chains"""

import collections
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[{},]")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\((.*?)\)\s*(?:,|$)", re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, text):
        """Net bits of an expression, most significant first."""
        bits = []
        for token in TOKEN.findall(text):
            if token in "{},":
                continue
            if "'" in token and token[0].isdigit():
                width = int(token.split("'")[0])
                bits += ["const"] * width
                continue
            name = token.lstrip("\\")
            if token.startswith("\\"):
                bits.append(name)
                continue
            select = re.search(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", name)
            if select:
                base = name[:select.start()].strip()
                high = int(select.group(1))
                low = int(select.group(2)) if select.group(2) else high
                step = -1 if high >= low else 1
                bits += [f"{base}[{index}]" for index in range(high, low + step, step)]
            elif name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def statements(path):
    text = []
    with open(path) as lines:
        for line in lines:
            line = line.split("//")[0]
            if not line.strip():
                continue
            text.append(line)
            if line.rstrip().endswith(";") or line.strip() == "endmodule":
                yield " ".join(part.strip() for part in text)
                text = []


def read(paths):
    """Modules by name from one or more netlist files."""
    modules = {}
    for path in paths:
        module = None
        for statement in statements(path):
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                module = Module(words[1].split("(")[0].strip())
                modules[module.name] = module
            elif keyword == "endmodule":
                module = None
            elif keyword in ("input", "output", "inout", "wire"):
                span = RANGE.search(statement)
                names = RANGE.sub("", statement[len(keyword):]).rstrip(";")
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if span:
                        module.widths[name] = (int(span.group(1)), int(span.group(2)))
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].rstrip(";").split("=", 1)
                for lhs, rhs in zip(module.bits(left), module.bits(right)):
                    module.assigns.append((lhs, rhs))
            elif module is not None:
                head, _, body = statement.partition("(")
                cell, name = head.split(None, 1)
                pins = {}
                body = body.rstrip(";").rstrip()
                for pin, expression in CONNECTION.findall(body[:-1] if body.endswith(")") else body):
                    pins[pin] = module.bits(expression)
                module.instances.append((cell, name.strip().lstrip("\\"), pins))
    return modules


class Connectivity:
    """Loads of every net bit of one module, and where output ports are driven."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = collections.defaultdict(list)
        self.pin_nets = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            for pin, bits in pins.items():
                names = child.port_bits(pin) if child else [pin]
                for pin_bit, net in zip(names, bits):
                    self.pin_nets[(name, pin_bit)] = net
                    if child is None or child.ports.get(pin) == "input":
                        self.loads[net].append((index, pin_bit))
        self.aliases = collections.defaultdict(list)
        for lhs, rhs in module.assigns:
            self.aliases[rhs].append(lhs)


def trace_chains(modules, top, count):
    """Each chain from scan_in[c] to scan_out[c]: its cells in order and its inversions.

    Walks through buffers and inverters, into a child's scan_in and out of its scan_out. A chain that
    forks, stops or ends on another output raises ValueError."""
    connectivity = {name: Connectivity(module, modules) for name, module in modules.items()}
    chains = []
    for chain in range(count):
        cells = []
        inversions = 0
        stack = []
        module = modules[top]
        prefix = ""
        net = f"scan_in[{chain}]"
        while True:
            sinks = scan_sinks(connectivity[module.name], modules, net)
            if len(sinks) != 1:
                where = f"{prefix}{net}"
                raise ValueError(f"chain {chain}: {len(sinks)} scan loads after {where} ({len(cells)} cells in)")
            kind, target, flips = sinks[0]
            inversions += flips
            if kind == "flop" or kind == "latch":
                cell, name, out = target
                cells.append((kind, cell, prefix + name))
                net = out
            elif kind == "child":
                name, cell, pin = target
                stack.append((module, prefix, name))
                module = modules[cell]
                prefix = f"{prefix}{name}/"
                net = pin
            elif kind == "port":
                if not stack:
                    if target != f"scan_out[{chain}]":
                        raise ValueError(f"chain {chain}: ends at {target}")
                    break
                parent, prefix, name = stack.pop()
                net = connectivity[parent.name].pin_nets[(name, target)]
                module = parent
        flops = sum(kind == "flop" for kind, _, _ in cells)
        chains.append({"chain": chain, "cells": cells, "flops": flops, "inversions": inversions})
    return chains


def scan_sinks(connectivity, modules, start):
    """Scan loads reached from a net through buffers and inverters, with the inversions on the way."""
    module = connectivity.module
    found = []
    queue = collections.deque([(start, 0)])
    seen = {start}
    while queue:
        net, flips = queue.popleft()
        if net.startswith("scan_out[") and module.ports.get("scan_out") == "output":
            found.append(("port", net, flips))
        for alias in connectivity.aliases.get(net, []):
            if alias.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append(("port", alias, flips))
            elif alias not in seen:
                seen.add(alias)
                queue.append((alias, flips))
        for index, pin in connectivity.loads.get(net, []):
            cell, name, pins = module.instances[index]
            if cell in modules:
                if pin.startswith("scan_in"):
                    found.append(("child", (name, cell, pin), flips))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", (cell, name, pins["QN"][0]), flips))
            elif cell.startswith(("DLL", "DHL")) and pin == "D":
                found.append(("latch", (cell, name, pins["Q"][0]), flips))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                out = pins["Y"][0]
                if out not in seen:
                    seen.add(out)
                    queue.append((out, flips + bool(INVERTER.match(cell))))
    return found
