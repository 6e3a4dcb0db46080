"""Share of flops behind a clock gate, over both placed levels.

Run inside OpenROAD: openroad -python -exit flow/check_gating.py [options].
"""

import argparse
import pathlib
import sys

import odb

ENGINES = 4
LIMIT = 0.90


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def is_gate(master):
    return master.findMTerm("GCLK") is not None


def is_flop(master):
    return master.findMTerm("CLK") is not None and not is_gate(master) and master.getType() == "CORE"


def gated(inst, cache):
    """True when a clock gate lies between the flop's clock pin and its clock port."""
    net = inst.findITerm("CLK").getNet()
    seen = []
    result = False
    while net is not None:
        if net.getName() in cache:
            result = cache[net.getName()]
            break
        seen.append(net.getName())
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            break
        driver = drivers[0].getInst()
        if is_gate(driver.getMaster()):
            result = True
            break
        inputs = [i for i in driver.getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    for name in seen:
        cache[name] = result
    return result


def count(block):
    cache = {}
    flops = 0
    behind = 0
    for inst in block.getInsts():
        if not is_flop(inst.getMaster()):
            continue
        flops += 1
        behind += gated(inst, cache)
    return flops, behind


def bypass_gates(block):
    """Move every load of every clock gate onto the gate's own clock net."""
    for inst in list(block.getInsts()):
        if not is_gate(inst.getMaster()):
            continue
        source = inst.findITerm("CLK").getNet()
        output = inst.findITerm("GCLK").getNet()
        if source is None or output is None:
            continue
        for iterm in list(output.getITerms()):
            if iterm.getInst() != inst:
                iterm.disconnect()
                iterm.connect(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", type=pathlib.Path, required=True)
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--bypass", action="store_true",
                        help="take every clock gate out first, to see the check fail")
    args = parser.parse_args()

    for path in (args.engine, args.top):
        if not path.exists():
            print(f"FAIL  no placed database at {path}")
            sys.exit(1)

    _, engine = load(args.engine)
    _, top = load(args.top)
    if args.bypass:
        bypass_gates(engine)
        bypass_gates(top)
        print("every clock gate bypassed")

    engine_flops, engine_behind = count(engine)
    top_flops, top_behind = count(top)
    if engine_flops == 0 or top_flops == 0:
        print("FAIL  a level has no flops")
        sys.exit(1)

    flops = ENGINES * engine_flops + top_flops
    behind = ENGINES * engine_behind + top_behind
    share = behind / flops
    print(f"dq_engine  {engine_behind} of {engine_flops} flops behind a clock gate ({engine_behind / engine_flops:.1%})")
    print(f"dq_quant   {top_behind} of {top_flops} flops behind a clock gate ({top_behind / top_flops:.1%})")
    status = "PASS" if share >= LIMIT else "FAIL"
    print(f"{status}  {behind} of {flops} flops of the block behind a clock gate ({share:.1%}, at least {LIMIT:.0%})")
    sys.exit(0 if status == "PASS" else 1)


main()
