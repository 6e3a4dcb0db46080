#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by unit (top-level instance)."""

import argparse
import collections
import json
import re

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\(", re.M)
ENDMODULE = re.compile(r"^\s*endmodule\b", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
SCAN_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def read_modules(netlist):
    text = open(netlist).read()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        end = ENDMODULE.search(text, match.end())
        body = text[match.end():end.start()]
        cells = []
        for statement in INSTANCE.finditer(body):
            kind, instance = statement.group(1).lstrip("\\"), statement.group(2).lstrip("\\")
            if kind not in KEYWORDS:
                cells.append((kind, instance))
        modules[name] = cells
    return modules


def flatten(modules, name, prefix=""):
    for kind, instance in modules[name]:
        path = prefix + instance
        if kind in modules:
            yield from flatten(modules, kind, path + "/")
        else:
            yield kind, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    modules = read_modules(args.netlist)

    # name each top-level instance after its module, without Yosys's suffix
    unit_of = {}
    for kind, instance in modules[args.top]:
        unit_of[instance] = kind.split("$")[0] if kind in modules else args.top

    units = collections.OrderedDict()
    macros = collections.Counter()
    blocks = collections.Counter()
    flops = collections.Counter()
    for kind, path in flatten(modules, args.top):
        top_instance = path.split("/")[0]
        unit = unit_of.get(top_instance, args.top) if "/" in path else args.top
        if not STD_CELL.search(kind):
            # a black box has no LEF of its own until its views exist
            (macros if kind in sizes else blocks)[kind] += 1
            continue
        entry = units.setdefault(unit, {"cells": 0, "area": 0.0, "flops": 0, "scan_area": 0.0})
        entry["cells"] += 1
        entry["area"] += sizes[kind]
        scan = SCAN_FLOP.match(kind)
        if scan:
            flops[kind] += 1
            entry["flops"] += 1
            scan_master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
            entry["scan_area"] += sizes[scan_master] - sizes[kind]

    report = {
        "top": args.top,
        "units": units,
        "cells": sum(u["cells"] for u in units.values()),
        "area": sum(u["area"] for u in units.values()),
        "scan_area": sum(u["scan_area"] for u in units.values()),
        "macros": {k: {"count": n, "area": sizes[k]} for k, n in macros.items()},
        "blocks": dict(blocks),
        "flops": dict(flops),
    }
    json.dump(report, open(args.json, "w"), indent=1)

    print(f"{'unit':24} {'cells':>7} {'area um2':>10} {'flops':>6}")
    for unit, entry in units.items():
        print(f"{unit:24} {entry['cells']:7d} {entry['area']:10.1f} {entry['flops']:6d}")
    print(f"{'total':24} {report['cells']:7d} {report['area']:10.1f}")
    print(f"scan flops add {report['scan_area']:.1f} um2")
    for kind, entry in report["macros"].items():
        print(f"macro {kind}: {entry['count']} x {entry['area']:.2f} um2")


if __name__ == "__main__":
    main()
