#!/usr/bin/env python3
"""Add the delay of each output net's resistance into the external load to the output tables of a timing model."""

import argparse
import collections
import math
import re
import sys

TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS_FF = {"FF": 1.0, "PF": 1000.0}
RES_UNITS_KOHM = {"OHM": 1e-3, "KOHM": 1.0}


def read_spef(path):
    """{port: resistance in kOhm from the net's driver to the port} for every output port"""
    names = {}
    resistances = {}
    unit = 1.0
    section = None
    ports = []
    drivers = []
    edges = collections.defaultdict(list)

    def finish():
        if len(drivers) != 1:
            return
        for port in ports:
            distance = {drivers[0]: 0.0}
            queue = [drivers[0]]
            while queue:
                node = queue.pop()
                for other, value in edges[node]:
                    if other not in distance:
                        distance[other] = distance[node] + value
                        queue.append(other)
            if port not in distance:
                sys.exit(f"model_wires: {path}: no resistive path from {drivers[0]} to {port}")
            resistances[names.get(port, port)] = distance[port] * unit

    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*R_UNIT":
            unit = float(fields[1]) * RES_UNITS_KOHM[fields[2].upper()]
        elif fields[0] == "*NAME_MAP":
            section = "names"
        elif fields[0] == "*D_NET":
            finish()
            section = None
            ports, drivers, edges = [], [], collections.defaultdict(list)
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            finish()
            section = None
            ports, drivers, edges = [], [], collections.defaultdict(list)
        elif section == "names" and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1].replace("\\", "")
        elif section == "*CONN" and len(fields) >= 3 and fields[2] == "O":
            (ports if fields[0] == "*P" else drivers).append(fields[1])
        elif section == "*RES" and len(fields) == 4:
            edges[fields[1]].append((fields[2], float(fields[3])))
            edges[fields[2]].append((fields[1], float(fields[3])))
    return resistances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("spef")
    args = parser.parse_args()

    text = open(args.liberty).read()
    time_unit = re.search(r'time_unit\s*:\s*"?([0-9a-z]+)"?\s*;', text)
    cap_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not time_unit or time_unit.group(1) not in TIME_UNITS_PS or not cap_unit \
            or cap_unit.group(1).upper() not in CAP_UNITS_FF:
        sys.exit(f"model_wires: {args.liberty}: unknown time or capacitance unit")
    scale = CAP_UNITS_FF[cap_unit.group(1).upper()] / TIME_UNITS_PS[time_unit.group(1)]
    resistances = read_spef(args.spef)

    # The table already holds the driver's delay into the load, so what is left
    # is the net's resistance with the load behind it, taken as the 50% point of
    # a step into one RC (ln 2 of the Elmore delay). The pin's own capacitance is
    # the net's, which the chip adds to its load, so only the rest sits behind
    # the resistance.
    moved = 0
    worst = (0.0, "", 0.0)
    pieces = []
    position = 0
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output\s*;', text):
        name = pin.group(1)
        depth = 0
        end = text.index("{", pin.start())
        while True:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
            end += 1
        group = text[pin.start():end + 1]
        if "cell_rise" not in group and "cell_fall" not in group:
            continue
        if name not in resistances:
            sys.exit(f"model_wires: no net of output {name} in {args.spef}")
        resistance = resistances[name]
        own = re.search(r"capacitance\s*:\s*([-\d.eE+]+)\s*;", group)
        if not own:
            sys.exit(f"model_wires: output {name} has no capacitance")
        own = float(own.group(1))

        def shift(match):
            nonlocal moved, worst
            loads = [float(value) for value in match.group(2).split(",")]
            delays = [float(value) for value in match.group(4).split(",")]
            if len(loads) != len(delays):
                sys.exit(f"model_wires: {name}: a table has {len(loads)} loads and {len(delays)} values")
            extra = [math.log(2) * resistance * max(load - own, 0.0) * scale for load in loads]
            moved += 1
            if extra[-1] > worst[0]:
                worst = (extra[-1], name, loads[-1])
            values = ",".join(f"{delay + add:.5f}" for delay, add in zip(delays, extra))
            return match.group(1) + match.group(3) + values + match.group(5)

        group = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*)(values\(")([^"]*)("\))',
                       shift, group)
        pieces.append(text[position:pin.start()])
        pieces.append(group)
        position = end + 1
    pieces.append(text[position:])

    if not moved:
        sys.exit(f"model_wires: no output table in {args.liberty}")
    with open(args.liberty, "w") as channel:
        channel.write("".join(pieces))
    print(f"model_wires: {moved} output tables moved by their net's resistance in {args.liberty}, "
          f"the most {worst[0]:.2f} ps on {worst[1]} at {worst[2]:g} fF")


if __name__ == "__main__":
    main()
