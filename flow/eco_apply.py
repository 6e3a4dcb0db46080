"""Twin swaps of the timing ECO, made on the routed database in a plain odb session."""
import sys

import odb


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        count += 1
    return count


def main():
    source, swap_list, output = sys.argv[1:4]

    # a database of its own, so no tool's callback touches the wires
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    swaps = [line.split() for line in open(swap_list) if line.strip()]
    nets = {}
    for name, before, after in swaps:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco apply: no instance {name}")
        if inst.getMaster().getName() != before:
            sys.exit(f"eco apply: {name} is {inst.getMaster().getName()}, not {before}")
        master = database.findMaster(after)
        if master is None:
            sys.exit(f"eco apply: no master {after}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                nets[net.getName()] = (net, wire_shapes(net))
        location = inst.getLocation()
        orient = inst.getOrient()
        if not inst.swapMaster(master):
            sys.exit(f"eco apply: {name} could not take {after}")
        if inst.getLocation() != location or inst.getOrient() != orient:
            sys.exit(f"eco apply: {name} moved in the swap")
        print(f"eco apply: {name} {before} -> {after}")

    # every net on a swapped cell keeps its wire exactly
    for name, (net, shapes) in sorted(nets.items()):
        if wire_shapes(net) != shapes:
            sys.exit(f"eco apply: the wire of {name} changed ({shapes} shapes before, {wire_shapes(net)} after)")
    print(f"eco apply: {len(swaps)} cells swapped, the wires of their {len(nets)} nets unchanged")

    odb.write_db(database, output)


if __name__ == "__main__":
    main()
