#!/usr/bin/env python3
"""Activity window of a bench run, in ns, from the lines that the run prints.

workload: the steady window, from the last lane's first CTU 0 block start to
the first lane's last CTU 0 word, when all four lanes take a word every cycle.
idle: the 2,100 idle cycles. one_engine: lane 0 busy, the other lanes idle.
"""

import argparse
import re
import sys


def edge_time(edge, period_ns):
    # the bench counts core edges from 1, the first at half a period
    return (edge - 0.5) * period_ns


def window(test, text, period_ns):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if test == "workload":
        lanes = re.findall(r"^workload: lane \d+ CTU 0 from cycle (\d+) to (\d+),", text, re.M)
        if len(lanes) != 4:
            return None
        start = max(int(first) for first, _ in lanes)
        end = min(int(last) for _, last in lanes)
        return edge_time(start, period_ns), edge_time(end, period_ns)
    names = {"idle": ("idle_start_ns", "idle_end_ns"), "one_engine": ("busy_start_ns", "busy_end_ns")}[test]
    if not all(name in figures for name in names):
        return None
    return float(figures[names[0]]), float(figures[names[1]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", choices=["workload", "idle", "one_engine"])
    parser.add_argument("log")
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text or "FAIL" in text:
        print(f"bench window: the {arguments.test} run did not pass", file=sys.stderr)
        return 1
    found = window(arguments.test, text, arguments.period_ns)
    if found is None or found[1] <= found[0]:
        print(f"bench window: no window in the {arguments.test} run", file=sys.stderr)
        return 1
    print(f"{found[0]:.3f} {found[1]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
