#!/usr/bin/env python3
"""Walk the scan chains of a gate-level netlist from each scan_in port.

Prints every chain's length, inversion parity and clock, and writes the table
that the shift bench reads. Exits 1 on a break, a fork, a loop, a chain that
ends on the wrong port or mixes clocks, or a scan flop left off every chain.
"""

import argparse
import re
import sys

from netlist import Netlist, parse

BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


class Walker:
    def __init__(self, modules, top):
        self.modules = modules
        self.netlists = {}
        self.top = top
        self.problems = []

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules)
        return self.netlists[name]

    def next_stages(self, netlist, net):
        """chain terminals reached from a net through buffers and inverters"""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, cells = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, instance, pin, index in netlist.loads.get(current, []):
                if cell == "port":
                    if instance.startswith("scan_out"):
                        found.append(("port", instance, None, inversions, cells))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, None, inversions, cells))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("child", instance, (cell, index), inversions, cells))
                elif pin == "A" and BUFFER.match(cell):
                    pending.append((netlist.net_of(instance, "Y"), inversions, cells + 1))
                elif pin == "A" and INVERTER.match(cell):
                    pending.append((netlist.net_of(instance, "Y"), inversions + 1, cells + 1))
        return found

    def clock_port(self, netlist, net, path):
        """clock port behind a net, through buffers, inverters, clock gates and hierarchy"""
        for _ in range(10000):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            cell, instance, pin, index = driver
            if cell == "port":
                name = instance
                if not path:
                    return name
                parent, child_instance = path[-1]
                path = path[:-1]
                netlist = parent
                net = netlist.net_of(child_instance, name.split("[")[0], None)
                continue
            if CLOCK_GATE.match(cell):
                net = netlist.net_of(instance, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = netlist.net_of(instance, "A")
            else:
                return None
        return None

    def walk(self, netlist, start, path, chain):
        """follow one chain to an output port: (port, flops, inversions, buffers, clocks), or None"""
        flops = 0
        inversions = 0
        cells = 0
        clocks = set()
        net = netlist.find(start)
        visited = set()
        while True:
            stages = self.next_stages(netlist, net)
            if len(stages) == 0:
                self.problems.append(f"chain {chain}: break after {flops} flops in {netlist.module.name} at net {net}")
                return None
            if len(stages) > 1:
                names = ", ".join(stage[1] for stage in stages)
                self.problems.append(f"chain {chain}: fork after {flops} flops in {netlist.module.name} ({names})")
                return None
            kind, instance, child, more_inversions, more_cells = stages[0]
            inversions += more_inversions
            cells += more_cells
            if kind == "port":
                return instance, flops, inversions, cells, clocks
            if instance in visited:
                self.problems.append(f"chain {chain}: loop at {instance}")
                return None
            visited.add(instance)
            if kind == "flop":
                flops += 1
                clocks.add(self.clock_port(netlist, netlist.net_of(instance, "CLK"), path))
                net = netlist.net_of(instance, "QN")
                if net is not None:
                    inversions += 1
                else:
                    net = netlist.net_of(instance, "Q")
                if net is None:
                    self.problems.append(f"chain {chain}: {instance} drives nothing")
                    return None
                continue
            cell, index = child
            inner = self.netlist(cell)
            result = self.walk(inner, f"scan_in[{index}]", path + [(netlist, instance)], chain)
            if result is None:
                return None
            port, inner_flops, inner_inversions, inner_cells, inner_clocks = result
            flops += inner_flops
            inversions += inner_inversions
            cells += inner_cells
            clocks |= inner_clocks
            out_index = int(port.split("[")[1].rstrip("]"))
            net = netlist.net_of(instance, "scan_out", out_index)

    def scan_flops(self, name):
        """count of scan flops under a module, hierarchy included"""
        total = 0
        for cell, _, _ in self.modules[name].instances:
            if SCAN_FLOP.match(cell):
                total += 1
            elif cell in self.modules:
                total += self.scan_flops(cell)
        return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, the top's own netlist first or in any order")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="chain table for the shift bench")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        print(f"scan chains: no module {arguments.top}")
        return 1
    walker = Walker(modules, arguments.top)
    top = walker.netlist(arguments.top)
    bounds = modules[arguments.top].widths.get("scan_in")
    if bounds is None:
        print("scan chains: no scan_in bus")
        return 1
    count = max(bounds) + 1
    if arguments.chains is not None and count != arguments.chains:
        walker.problems.append(f"{count} chains, expected {arguments.chains}")

    rows = []
    on_chains = 0
    print(f"{'chain':>5}  {'flops':>6}  {'buffers':>7}  {'inversions':>10}  {'parity':>6}  clock")
    for chain in range(count):
        result = walker.walk(top, f"scan_in[{chain}]", [], chain)
        if result is None:
            continue
        port, flops, inversions, cells, clocks = result
        on_chains += flops
        if port != f"scan_out[{chain}]":
            walker.problems.append(f"chain {chain}: ends on {port}")
        if None in clocks:
            walker.problems.append(f"chain {chain}: a flop whose clock reaches no port")
        if len(clocks) != 1:
            walker.problems.append(f"chain {chain}: crosses clocks {sorted(str(clock) for clock in clocks)}")
        clock = "+".join(sorted(str(clock) for clock in clocks))
        print(f"{chain:>5}  {flops:>6}  {cells:>7}  {inversions:>10}  {inversions % 2:>6}  {clock}")
        rows.append((chain, clock, flops, inversions % 2))

    total = walker.scan_flops(arguments.top)
    print(f"{on_chains} of {total} scan flops on {len(rows)} chains")
    if on_chains != total:
        walker.problems.append(f"{total - on_chains} scan flops on no chain")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for chain, clock, flops, parity in rows:
                handle.write(f"{chain} {clock} {flops} {parity}\n")

    for problem in walker.problems:
        print(f"FAIL {problem}")
    if walker.problems:
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
