#!/usr/bin/env python3
"""Hold a level's timing model to its netlist's own timing, port by port."""

import argparse
import sys

CHECKS = {"input": ("setup", "hold"), "output": ("latest", "earliest")}
# A port that the constraints bound with set_max_delay is held to the bound alone.
BOUND_CHECKS = {"input": ("bound", "hold"), "output": ("bound", "earliest")}
CLASS_ORDER = ("coefficient", "level", "context", "configuration", "scan")


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            sys.exit(f"compare_ports: {path}:{number}: {len(fields)} fields, not 8")
        name, direction, clock, port_class, late, early, bound, hold = fields
        rows[name] = (direction, clock, port_class, bound, hold, late, early)
    if not rows:
        sys.exit(f"compare_ports: {path} lists no port")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--label", required=True, help="view and level, as printed")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="for input setup and hold and the latest output arrival")
    parser.add_argument("--early-tolerance-ps", type=float, required=True,
                        help="for the earliest output arrival, which the model gives from the latest path")
    parser.add_argument("--table", help="write the worst difference by class and check here")
    args = parser.parse_args()

    netlist = read(args.netlist)
    model = read(args.model)
    problems = []
    if set(netlist) != set(model):
        problems.append(f"ports differ: {sorted(set(netlist) ^ set(model))[:8]}")

    # model minus netlist: positive where the model is kinder than the layout
    worst = {}
    compared = 0
    for name in sorted(set(netlist) & set(model)):
        direction, clock, port_class, bound, hold, *slacks = netlist[name]
        if model[name][:5] != netlist[name][:5]:
            problems.append(f"{name}: timed as {' '.join(netlist[name][:5])} on the netlist, "
                            f"{' '.join(model[name][:5])} on the model")
            continue
        model_slacks = model[name][5:]
        checks = CHECKS[direction] if bound == "-" else BOUND_CHECKS[direction]
        for check, layout, modelled in zip(checks, slacks, model_slacks):
            if check in ("hold", "earliest") and hold == "false":
                if layout != "none" or modelled != "none":
                    problems.append(f"{name} {check}: free of hold in the constraints, "
                                    f"yet {layout} on the netlist, {modelled} on the model")
                continue
            if (layout == "none") != (modelled == "none"):
                problems.append(f"{name} {check}: {layout} on the netlist, {modelled} on the model")
                continue
            if layout == "none":
                continue
            compared += 1
            difference = float(modelled) - float(layout)
            key = (port_class, direction, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name, float(layout))
            tolerance = args.early_tolerance_ps if check == "earliest" else args.tolerance_ps
            if abs(difference) > tolerance:
                problems.append(f"{name} {check}: {float(layout):+.2f} ps on the netlist, "
                                f"{float(modelled):+.2f} ps on the model")
    if not compared:
        problems.append("no port has a timed path on both")

    lines = [f"{'class':14} {'direction':9} {'check':9} {'model - netlist':>16}  port (netlist slack)"]
    for key in sorted(worst, key=lambda key: (CLASS_ORDER.index(key[0]) if key[0] in CLASS_ORDER else 99, key)):
        difference, name, layout = worst[key]
        lines.append(f"{key[0]:14} {key[1]:9} {key[2]:9} {difference:+13.2f} ps  {name} ({layout:+.2f} ps)")
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(lines) + "\n")

    status = "FAIL" if problems else "PASS"
    print(f"{status}  model {args.label:16} {compared} port checks within {args.tolerance_ps:g} ps of the netlist, "
          f"earliest outputs within {args.early_tolerance_ps:g} ps")
    for problem in problems[:8]:
        print(f"        {problem}")
    if len(problems) > 8:
        print(f"        ... {len(problems) - 8} more")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
