"""Structural Verilog as OpenROAD writes it: modules, instances, nets and their pins."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(strip_comments(handle.read())))
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "module":
                module, position = parse_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def parse_range(stream, position):
    """[msb:lsb] at position, or None"""
    if stream[position] != ("symbol", "["):
        return None, position
    msb = int(stream[position + 1][1])
    lsb = int(stream[position + 3][1])
    return (msb, lsb), position + 5


def bits_of(module, name, bounds):
    if bounds is None:
        if name in module.widths and module.widths[name] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    msb, lsb = bounds
    if msb == lsb:
        return [f"{name}[{msb}]"]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(module, stream, position):
    """bits of one connection expression, most significant first"""
    kind, value = stream[position]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position += 1
        while stream[position] != ("symbol", "}"):
            if stream[position] == ("symbol", ","):
                position += 1
                continue
            more, position = parse_expression(module, stream, position)
            bits.extend(more)
        return bits, position + 1
    if kind == "const":
        width, _, digits = value.partition("'")
        count = int(width) if width else 1
        return [f"const:{value}"] * count, position + 1
    if kind == "number":
        return [f"const:{value}"], position + 1
    if kind == "name":
        position += 1
        bounds = None
        if stream[position] == ("symbol", "["):
            if stream[position + 2] == ("symbol", "]"):
                bounds = (int(stream[position + 1][1]),) * 2
                position += 3
            else:
                bounds, position = parse_range(stream, position)
        return bits_of(module, value, bounds), position
    raise ValueError(f"unexpected {value} in a connection")


def parse_module(stream, position):
    module = Module(stream[position][1])
    while stream[position] != ("symbol", ";"):
        position += 1
    position += 1
    while True:
        kind, value = stream[position]
        if kind == "name" and value == "endmodule":
            return module, position + 1
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            position += 1
            while stream[position][0] == "name" and stream[position][1] in ("wire", "reg", "logic", "signed"):
                position += 1
            bounds, position = parse_range(stream, position)
            while stream[position] != ("symbol", ";"):
                if stream[position][0] == "name":
                    name = stream[position][1]
                    if value != "wire":
                        module.ports[name] = value
                    module.widths[name] = bounds
                position += 1
            position += 1
        elif kind == "name" and value == "assign":
            left, position = parse_expression(module, stream, position + 1)
            position += 1
            right, position = parse_expression(module, stream, position)
            module.aliases.extend(zip(left, right))
            position += 1
        elif kind == "name":
            cell = value
            position += 1
            if stream[position] == ("symbol", "#"):
                raise ValueError(f"parameterized instance of {cell} in {module.name}")
            instance = stream[position][1]
            position += 2
            pins = {}
            while stream[position] != ("symbol", ")"):
                if stream[position] == ("symbol", ","):
                    position += 1
                    continue
                pin = stream[position + 1][1]
                position += 3
                if stream[position] == ("symbol", ")"):
                    bits = []
                else:
                    bits, position = parse_expression(module, stream, position)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, instance, pins))
            position += 2
        else:
            position += 1


class Netlist:
    """connectivity of one module, with assign aliases merged"""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        self.pins = defaultdict(list)
        self.names = defaultdict(set)
        for left, right in module.aliases:
            self.names[self.find(left)].update((left, right))
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    index = len(bits) - 1 - offset if len(bits) > 1 else None
                    net = self.find(bit)
                    self.names[net].add(bit)
                    self.pins[net].append((cell, instance, pin, index))
                    self.pin_net[(instance, pin, index)] = net
                    role = self.pin_role(cell, pin)
                    if role == "out":
                        self.driver[net] = (cell, instance, pin, index)
                    else:
                        self.loads[net].append((cell, instance, pin, index))
        for name, direction in module.ports.items():
            for bit in bits_of(module, name, None):
                net = self.find(bit)
                self.names[net].add(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit, None, None)
                else:
                    self.loads[net].append(("port", bit, None, None))

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # port names stay the representatives
            if right in self.module.ports or "[" in right and right.split("[")[0] in self.module.ports:
                left, right = right, left
            self.parent[right] = left

    def pin_role(self, cell, pin):
        child = self.modules.get(cell)
        if child is not None:
            return "out" if child.ports.get(pin) == "output" else "in"
        if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
            return "out"
        if cell.startswith("fake") and ("out" in pin):
            return "out"
        return "in"

    def net_of(self, instance, pin, index=None):
        return self.pin_net.get((instance, pin, index))
