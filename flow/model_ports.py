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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--ports", required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.module)
    clocks = model_clocks(args.model)
    rows = []
    for name, direction, width in ports:
        bits = [name] if width is None else [f"{name}[{index}]" for index in range(width[1], width[0] + 1)]
        for bit in bits:
            related = clocks.get(bit, set()) | clocks.get(name, set())
            if len(related) > 1:
                sys.exit(f"model_ports: {bit} has arcs to {sorted(related)} in {args.model}")
            rows.append((bit, direction, related.pop() if related else "-", port_class(name)))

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
