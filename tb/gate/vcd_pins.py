#!/usr/bin/env python3
"""Rewrite a net-level VCD of the gate-level dq_quant as one variable per cell pin.

OpenSTA takes activity from VCD variables that name pins, while the dump holds
the nets of the netlists. Every pin is declared here on the code of its net, and
bus codes are split into bits, since a pin takes a single bit.
"""

import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist, bits_of, parse

VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


def read_header(handle):
    """variables by scope path, read up to $enddefinitions, and the time scale"""
    scopes = defaultdict(dict)
    stack = []
    timescale = "1ps"
    buffer = ""
    for line in handle:
        buffer += line
        if "$end" not in buffer:
            continue
        text = " ".join(buffer.split())
        buffer = ""
        if text.startswith("$scope"):
            stack.append(text.split()[2])
        elif text.startswith("$upscope"):
            stack.pop()
        elif text.startswith("$var"):
            match = VAR.match(text)
            if match is None:
                raise ValueError(f"cannot read {text}")
            width, code, name, msb, lsb = match.groups()
            width = int(width)
            if msb is not None and width > 1:
                msb = int(msb)
                lsb = int(lsb) if lsb is not None else msb
            else:
                msb = lsb = None
            scopes[tuple(stack)][name] = (code, width, msb, lsb)
        elif text.startswith("$timescale"):
            timescale = text.split()[1]
        elif text.startswith("$enddefinitions"):
            return scopes, timescale
    raise ValueError("no $enddefinitions in the dump")


class Codes:
    """single-bit codes of the dump, with the bus bits that need new codes"""

    def __init__(self, taken):
        self.split = defaultdict(dict)
        self.widths = {}
        self.taken = taken
        self.count = 0

    def new_code(self):
        while True:
            self.count += 1
            value = self.count
            digits = []
            while value:
                value, digit = divmod(value, 94)
                digits.append(chr(33 + digit))
            code = "".join(digits)
            if code not in self.taken:
                self.taken.add(code)
                return code

    def bit(self, variable, index):
        code, width, msb, lsb = variable
        if width == 1:
            return code
        # position in the value string, most significant bit first
        offset = (msb - index) if msb >= lsb else (index - msb)
        if offset < 0 or offset >= width:
            return None
        self.widths[code] = width
        if offset not in self.split[code]:
            self.split[code][offset] = self.new_code()
        return self.split[code][offset]


def source_code(codes, variables, net_names):
    """the dump code of a net, from any of its names"""
    for name in sorted(net_names):
        if name.startswith("const:"):
            continue
        if name.startswith("\\"):
            variable = variables.get(name[1:])
            if variable is not None and variable[1] == 1:
                return variable[0]
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and match.group(1) in variables:
            code = codes.bit(variables[match.group(1)], int(match.group(2)))
            if code is not None:
                return code
        variable = variables.get(name)
        if variable is not None and variable[1] == 1:
            return variable[0]
    return None


def plain(name):
    """a Verilog escaped name as the dump and OpenSTA spell it"""
    return name[1:] if name.startswith("\\") else name


def pin_name(pin, index):
    return pin if index is None else f"{pin}[{index}]"


def declare(output, codes, modules, module_name, variables_by_scope, scope, indent, counts):
    netlist = Netlist(modules[module_name], modules)
    variables = variables_by_scope.get(scope, {})
    cells = defaultdict(list)
    children = {}
    for net, pins in netlist.pins.items():
        code = source_code(codes, variables, netlist.names[net])
        for cell, instance, pin, index in pins:
            if cell in modules:
                children[instance] = cell
                continue
            if code is None:
                if not all(name.startswith("const:") for name in netlist.names[net]):
                    counts["missing"] += 1
                    if len(counts["examples"]) < 5:
                        counts["examples"].append(f"{'/'.join(scope[1:] + (plain(instance),))}/{pin_name(pin, index)}")
                continue
            cells[instance].append((pin_name(pin, index), code))
    for instance in sorted(cells):
        output.write(f"{indent}$scope module {plain(instance)} $end\n")
        for pin, code in cells[instance]:
            output.write(f"{indent} $var wire 1 {code} {pin} $end\n")
            counts["pins"] += 1
        output.write(f"{indent}$upscope $end\n")
    for instance, cell in sorted(children.items()):
        output.write(f"{indent}$scope module {plain(instance)} $end\n")
        declare(output, codes, modules, cell, variables_by_scope, scope + (plain(instance),), indent + " ", counts)
        output.write(f"{indent}$upscope $end\n")


def copy_body(source, output, codes):
    previous = {}
    split = codes.split
    for line in source:
        if line[0] == "b" and line.split()[1] in split:
            value, code = line[1:].split()
            value = value.rjust(codes.widths[code], "0" if value[0] == "1" else value[0])
            old = previous.get(code)
            for offset, bit_code in split[code].items():
                if old is None or old[offset] != value[offset]:
                    output.write(f"{value[offset]}{bit_code}\n")
            previous[code] = value
            output.write(line)
        else:
            output.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD of the netlist nets")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="scope of the top module in the dump, names joined by /")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    scope = tuple(arguments.scope.split("/"))
    counts = {"pins": 0, "missing": 0, "examples": []}
    with open(arguments.dump) as source, open(arguments.output, "w") as output:
        variables_by_scope, timescale = read_header(source)
        codes = Codes({variable[0] for variables in variables_by_scope.values() for variable in variables.values()})
        if scope not in variables_by_scope:
            print(f"vcd pins: no scope {arguments.scope} in {arguments.dump}")
            return 1
        output.write(f"$timescale {timescale} $end\n$scope module {scope[-1]} $end\n")

        # the top module's own ports are pins of the design as well
        top = modules[arguments.top]
        variables = variables_by_scope[scope]
        for name in top.ports:
            for bit in bits_of(top, name, None):
                code = source_code(codes, variables, {bit})
                if code is not None:
                    output.write(f" $var wire 1 {code} {bit} $end\n")
        declare(output, codes, modules, arguments.top, variables_by_scope, scope, " ", counts)
        output.write("$upscope $end\n$enddefinitions $end\n")
        copy_body(source, output, codes)

    print(f"vcd pins: {counts['pins']} cell pins on dump codes, {counts['missing']} on nets missing from the dump")
    for example in counts["examples"]:
        print(f"  missing: {example}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
