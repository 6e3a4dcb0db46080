#!/usr/bin/env python3
"""Port list of a level's timing model, and a wrapper that holds the model as a cell."""

import argparse
import re
import sys

CLASSES = [
    ("coefficient", ("coef_",)),
    ("level", ("lvl_",)),
    ("context", ("ctx_", "tbl_", "pass_")),
    ("configuration", ("cfg_", "lam_", "rst_", "proto_error")),
    ("scan", ("scan_",)),
    ("clock", ("clk_",)),
]


def port_class(name):
    for label, prefixes in CLASSES:
        if name.startswith(prefixes):
            return label
    sys.exit(f"model_ports: no class for port {name}")


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"model_ports: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        ports.append((name, direction, None if high is None else (int(high), int(low))))
    if not ports:
        sys.exit(f"model_ports: module {module} in {path} has no ports")
    return ports


# The model names each constrained pin with the clock of its arcs. A timing group
# at bus level holds for every bit of the bus.
def model_clocks(path):
    clocks = {}
    bus = pin = None
    for line in open(path):
        if match := re.match(r'\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)', line):
            bus, pin = match.group(1), None
        elif match := re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line):
            pin = match.group(1)
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";\s]+)"?', line):
            owner = pin or bus
            if owner is None:
                sys.exit(f"model_ports: related_pin outside a pin in {path}: {line.strip()}")
            clocks.setdefault(owner, set()).add(match.group(1))
    return clocks


# Port exceptions of the delivered constraints, as write_sdc writes them: the
# bound of each set_max_delay -ignore_clock_latency and each set_false_path -hold
# from or to ports. write_sdc may list inner pins in the same command, and those
# stay inside the model.
def port_exceptions(path):
    text = open(path).read().replace("\\\n", " ")
    bounds = {}
    unheld = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_max_delay", "set_false_path"):
            continue
        sides = [side for side in ("-from", "-to", "-through") if side in words]
        ports = re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", line)
        if not ports:
            continue
        names = [name for braced, bare in ports for name in (braced or bare).split()]
        if len(sides) != 1 or sides[0] == "-through":
            sys.exit(f"model_ports: {path}: an exception on ports that is not from or to them alone: {line.strip()[:120]}")
        if words[0] == "set_max_delay":
            if "-ignore_clock_latency" not in words:
                sys.exit(f"model_ports: {path}: a bound on ports that counts clock latency: {line.strip()[:120]}")
            bound = words[-1]
            for name in names:
                bounds[name] = (sides[0], bound)
        elif "-hold" in words:
            unheld.update((name, sides[0]) for name in names)
        else:
            sys.exit(f"model_ports: {path}: a false path on ports beyond hold: {line.strip()[:120]}")
    return bounds, unheld


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--constraints", help="the level's delivered SDC, for the bounds on its ports")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.module)
    clocks = model_clocks(args.model)
    bounds, unheld = port_exceptions(args.constraints) if args.constraints else ({}, set())
    side = {"input": "-from", "output": "-to"}
    rows = []
    for name, direction, width in ports:
        bits = [name] if width is None else [f"{name}[{index}]" for index in range(width[1], width[0] + 1)]
        for bit in bits:
            related = clocks.get(bit, set()) | clocks.get(name, set())
            if len(related) > 1:
                sys.exit(f"model_ports: {bit} has arcs to {sorted(related)} in {args.model}")
            bound = "-"
            if bit in bounds:
                if bounds[bit][0] != side.get(direction):
                    sys.exit(f"model_ports: {bit} is an {direction} but bounded with {bounds[bit][0]}")
                bound = bounds[bit][1]
            hold = "false" if (bit, side.get(direction)) in unheld else "checked"
            rows.append((bit, direction, related.pop() if related else "-", port_class(name), bound, hold))
    missing = sorted(set(bounds) - {row[0] for row in rows})
    if missing:
        sys.exit(f"model_ports: {args.constraints} bounds ports that {args.netlist} lacks: {missing[:8]}")

    with open(args.ports, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")

    declarations = []
    connections = []
    for name, direction, width in ports:
        bits = "" if width is None else f"[{width[0]}:{width[1]}] "
        declarations.append(f"  {direction} {bits}{name};")
        connections.append(f"    .{name}({name})")
    with open(args.wrapper, "w") as out:
        out.write(f"// written by flow/model_ports.py from {args.netlist}\n")
        out.write(f"module {args.module}_wrapper ({', '.join(name for name, _, _ in ports)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write(f"  {args.module} u_model (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


if __name__ == "__main__":
    main()
