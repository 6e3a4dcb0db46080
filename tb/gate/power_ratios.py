#!/usr/bin/env python3
"""Idle and one-engine power against full load, from the three power reports.

Each ratio is judged twice, on standard-cell power and on total power with the
macros as their Liberty gives them, and must meet its limit both ways. Each run
gives the JSON of OpenSTA's report_power and the log of the run, whose activity
annotation is checked too: a dump that names few pins would leave the power to
default activities, and the check then fails.
"""

import argparse
import json
import re
import sys

# share of pins that may go without an activity from the dump
UNANNOTATED_LIMIT = 0.01


def read_run(name, power_path, log_path, window):
    with open(power_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    annotated = re.search(r"^vcd\s+(\d+)$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", log, re.M)
    run = {
        "window_ns": [float(time) for time in window.split()],
        "total_mw": round(1e3 * float(report["Total"]["total"]), 4),
        "cells_mw": round(1e3 * (float(report["Total"]["total"]) - float(report["Macro"]["total"])), 4),
        "groups_mw": {group.lower(): round(1e3 * float(values["total"]), 4) for group, values in report.items()},
        "pins_annotated": int(annotated.group(1)) if annotated else 0,
        "pins_unannotated": int(unannotated.group(1)) if unannotated else None,
    }
    problems = []
    if run["pins_unannotated"] is None or run["pins_annotated"] == 0:
        problems.append(f"{name}: no activity annotation in {log_path}")
    else:
        share = run["pins_unannotated"] / (run["pins_annotated"] + run["pins_unannotated"])
        if share > UNANNOTATED_LIMIT:
            problems.append(f"{name}: {100 * share:.1f}% of pins have no activity from the dump")
    return run, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for run in ("workload", "idle", "one-engine"):
        parser.add_argument(f"--{run}", nargs=3, metavar=("POWER_JSON", "LOG", "WINDOW"), required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--one-engine-limit", type=float, required=True)
    parser.add_argument("--describe", default="", help="netlists and parasitics, for the record")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    runs = {}
    problems = []
    for name, (power_path, log_path, window) in (("workload", arguments.workload), ("idle", arguments.idle),
                                                 ("one_engine", arguments.one_engine)):
        runs[name], found = read_run(name, power_path, log_path, window)
        problems += found

    ratios = {}
    for kind in ("cells", "total"):
        full = runs["workload"][f"{kind}_mw"]
        ratios[kind] = {name: round(runs[name][f"{kind}_mw"] / full, 4) for name in ("idle", "one_engine")}
    limits = {"idle": arguments.idle_limit, "one_engine": arguments.one_engine_limit}
    verdicts = {name: max(ratios["cells"][name], ratios["total"][name]) <= limits[name] for name in limits}

    print(f"{'power at TT from gate-level activity, mW':<44} {'cells':>9} {'macros':>9} {'total':>9}")
    for name, label in (("workload", "full load"), ("idle", "idle"), ("one_engine", "one engine busy")):
        run = runs[name]
        start, end = run["window_ns"]
        print(f"  {label:<16} {start:9.3f} to {end:9.3f} ns {run['cells_mw']:9.3f} "
              f"{run['total_mw'] - run['cells_mw']:9.3f} {run['total_mw']:9.3f}")
    for name, label in (("idle", "idle / full load"), ("one_engine", "one engine / full load")):
        print(f"  {label:<24} cells {100 * ratios['cells'][name]:6.2f}%  total {100 * ratios['total'][name]:6.2f}%"
              f"   limit {100 * limits[name]:.0f}%   {'PASS' if verdicts[name] else 'FAIL'}")
    for problem in problems:
        print(f"  FAIL {problem}")

    passed = all(verdicts.values()) and not problems
    with open(arguments.output, "w") as handle:
        json.dump({"corner": "TT", "inputs": arguments.describe, "runs": runs, "ratios": ratios, "limits": limits,
                   "problems": problems, "pass": passed}, handle, indent=2)
        handle.write("\n")
    print(f"power ratios: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
