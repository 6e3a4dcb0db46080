"""Check the floorplan rules on the placed dq_engine and dq_quant databases.

Run inside OpenROAD: openroad -python -exit flow/check_floorplan.py [options].
Prints each rule with PASS or FAIL and exits with 1 on any failure.
"""

import argparse
import fnmatch
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANES = 4
UTILIZATION_TOLERANCE = 0.03
SLVT_LIMIT = 0.35
SCAN_OUTPUT = "QN"


def settings(path):
    """KEY = VALUE lines of a flow makefile."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, level, name, problems, detail=""):
        status = "FAIL" if problems else "PASS"
        self.failed += bool(problems)
        print(f"{status}  {level:9} {name}{'  (' + detail + ')' if detail else ''}")
        for problem in problems[:8]:
            print(f"        {problem}")
        if len(problems) > 8:
            print(f"        ... {len(problems) - 8} more")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_fill(inst):
    return inst.getMaster().getName().startswith(("FILLER", "DECAP"))


def area(inst):
    master = inst.getMaster()
    return 0 if is_fill(inst) else master.getWidth() * master.getHeight()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(item):
    box = item.getBBox() if hasattr(item, "getBBox") else item
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)), boxes[0].getTechLayer()


def pin_side(block, bterm):
    (x0, y0, x1, y1), _ = pin_box(bterm)
    die = box_of(block.getDieArea())
    sides = []
    if x0 <= die[0]:
        sides.append("west")
    if x1 >= die[2]:
        sides.append("east")
    if y0 <= die[1]:
        sides.append("south")
    if y1 >= die[3]:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside"


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


# ------------------------------------------------------------------ rules

def check_halos(report, level, block, halo):
    macros = [box_of(i) for i in block.getInsts() if is_macro(i)]
    keep_outs = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]
    problems = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = box_of(inst)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            problems.append(f"{inst.getName()} lies in a macro halo")
    report.rule(level, f"no standard cell within {microns(block, halo):.2f} um of a macro", problems)


def check_layers(report, level, block, top_layer):
    problems = []
    tech_layer = block.getTech().findLayer(top_layer)
    if block.getMaxRoutingLayer() != tech_layer.getRoutingLevel():
        problems.append(f"maximum routing layer is level {block.getMaxRoutingLayer()}")
    for net in block.getNets():
        for wire in net.getSWires():
            for sbox in wire.getWires():
                layer = sbox.getTechLayer() if not sbox.isVia() else None
                if layer and layer.getRoutingLevel() > tech_layer.getRoutingLevel():
                    problems.append(f"{net.getName()} has a strap on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        _, layer = pin_box(bterm)
        if layer.getRoutingLevel() > tech_layer.getRoutingLevel():
            problems.append(f"pin {bterm.getName()} is on {layer.getName()}")
    supply_layers = {pin_box(b)[1].getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")}
    if supply_layers != {top_layer}:
        problems.append(f"supply pins on {sorted(supply_layers)}, not {top_layer}")
    report.rule(level, f"routing and supply pins up to {top_layer}", problems)


def flop_clock(inst, cache):
    """Clock port behind a flop's clock pin, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    seen = []
    while net is not None:
        if net.getName() in cache:
            return cache[net.getName()]
        seen.append(net.getName())
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            result = ports[0].getName()
            break
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            result = None
            break
        driver = drivers[0].getInst()
        gate_clock = driver.findITerm("CLK")
        if driver.getMaster().findMTerm("GCLK") is not None and gate_clock is not None:
            net = gate_clock.getNet()
            continue
        inputs = [i for i in driver.getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            result = None
            break
        net = inputs[0].getNet()
    else:
        result = None
    for name in seen:
        cache[name] = result
    return result


def next_in_chain(net):
    """The SI pin or scan output that a chain net reaches, through buffers."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        found += [("port", b) for b in net.getBTerms()
                  if b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().findMTerm("SI") is None and inst.getMaster().findMTerm("CLK") is None:
                outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
                inputs = [i for i in inst.getITerms() if i.isInputSignal()]
                if len(outputs) == 1 and len(inputs) == 1 and outputs[0].getNet() is not None:
                    pending.append(outputs[0].getNet())
    return found


def port_clock(name, port_clocks):
    for entry in port_clocks:
        pattern, clock = entry.split(":")
        if fnmatch.fnmatchcase(name, pattern):
            return clock
    return None


def source_clocks(net, depth, clocks, port_clocks):
    """Clocks of the flops and ports within a few gates ahead of a net."""
    if net is None:
        return set()
    ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    if ports:
        return {port_clock(ports[0].getName(), port_clocks)}
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    if not drivers:
        return set()
    inst = drivers[0].getInst()
    if inst.getMaster().findMTerm("CLK") is not None and inst.getMaster().findMTerm("GCLK") is None:
        return {flop_clock(inst, clocks)}
    if depth == 0:
        return set()
    found = set()
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found |= source_clocks(iterm.getNet(), depth - 1, clocks, port_clocks)
    return found


def check_scan(report, level, block, chains, port_clocks):
    problems = []
    clocks = {}
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().findMTerm("SI") is not None}
    plain = [i.getName() for i in block.getInsts() if re.match(r"^DFFHQNx", i.getMaster().getName())]
    if plain:
        problems.append(f"{len(plain)} plain flops left, such as {plain[0]}")
    chained = set()
    lengths = []
    for entry in chains:
        clock, index = entry.split(":")
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            problems.append(f"chain {index} has no scan ports")
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        while True:
            reached = next_in_chain(net)
            if len(reached) != 1:
                problems.append(f"chain {index} branches or breaks after {length} flops")
                break
            kind, item = reached[0]
            if kind == "port":
                if item.getName() != scan_out.getName():
                    problems.append(f"chain {index} ends on {item.getName()}")
                elif last is not None:
                    sources = source_clocks(last.findITerm("D").getNet(), 3, clocks, port_clocks)
                    if sources - {clock, None}:
                        problems.append(f"chain {index} ends on {last.getName()}, which captures from "
                                        f"{sorted(sources - {clock, None})}")
                break
            if item.getName() in chained:
                problems.append(f"chain {index} loops at {item.getName()}")
                break
            chained.add(item.getName())
            last = item
            length += 1
            if flop_clock(item, clocks) != clock:
                problems.append(f"chain {index} on {clock} holds {item.getName()} on {flop_clock(item, clocks)}")
            net = item.findITerm(SCAN_OUTPUT).getNet()
            if net is None:
                problems.append(f"chain {index} stops at {item.getName()}")
                break
        lengths.append(f"{index}:{length}")
    missing = scan_flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    report.rule(level, f"{len(chains)} scan chains stitched, each on one clock, none ending on a crossing",
                problems,
                "flops per chain " + " ".join(lengths))


def check_engine_pins(report, block):
    problems = []
    for bterm in signal_bterms(block):
        want = "west" if bterm.getName().startswith("coef_") else "east"
        side = pin_side(block, bterm)
        if side != want:
            problems.append(f"{bterm.getName()} on the {side} edge, not {want}")
    report.rule("dq_engine", "coef_* pins on the west edge, all others on the east edge", problems)


def check_engine_rings(report, block, halo):
    problems = []
    rings = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"}
    ring_a = [i for n, i in rings.items() if "u_ring_a/" in n]
    ring_b = [i for n, i in rings.items() if "u_ring_b/" in n]
    if len(rings) != 2 or len(ring_a) != 1 or len(ring_b) != 1:
        problems.append(f"expected rings A and B, found {sorted(rings)}")
    else:
        a, b = ring_a[0], ring_b[0]
        if a.getOrient() != "MY":
            problems.append(f"ring A is {a.getOrient()}, not MY (pins east)")
        if b.getOrient() != "R0":
            problems.append(f"ring B is {b.getOrient()}, not R0 (pins west)")
        gap = box_of(b)[0] - box_of(a)[2]
        if gap < 2 * halo:
            problems.append(f"rings are {microns(block, gap):.2f} um apart, so their pins do not face logic")
    for inst in block.getInsts():
        if is_macro(inst) and inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{inst.getName()} in {inst.getOrient()}")
    report.rule("dq_engine", "ring A in MY west of ring B in R0, pins facing the traceback", problems)


def engine_lanes(block):
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "dq_engine":
            continue
        net = inst.findITerm("coef_valid").getNet()
        names = [b.getName() for b in net.getBTerms()] if net else []
        for name in names:
            match = re.match(r"coef_valid\[(\d+)\]", name)
            if match:
                lanes[int(match.group(1))] = inst
        if inst not in lanes.values():
            # a port buffer stands between the pin and the engine
            driver = [i for i in net.getITerms() if i.isOutputSignal()]
            if driver:
                source = driver[0].getInst().findITerm("A").getNet()
                for bterm in source.getBTerms():
                    match = re.match(r"coef_valid\[(\d+)\]", bterm.getName())
                    if match:
                        lanes[int(match.group(1))] = inst
    return lanes


def check_top_macros(report, block, halo, strip):
    problems = []
    core = box_of(block.getCoreArea())
    lanes = engine_lanes(block)
    if sorted(lanes) != list(range(LANES)):
        problems.append(f"engines found for lanes {sorted(lanes)}")
    previous_top = core[1]
    for lane in sorted(lanes):
        inst = lanes[lane]
        box = box_of(inst)
        if inst.getOrient() != "R0":
            problems.append(f"engine {lane} is {inst.getOrient()}, not R0")
        if box[0] != core[0] + strip:
            problems.append(f"engine {lane} west edge at {microns(block, box[0]):.2f}, "
                            f"not {microns(block, strip):.2f} um inside the core")
        if box[1] < previous_top:
            problems.append(f"engine {lane} is not north of engine {lane - 1}")
        previous_top = box[3]
    shared_west = max((box_of(i)[2] for i in lanes.values()), default=core[0])
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram_256x64":
            continue
        box = box_of(inst)
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, not R0 (pins west)")
        if box[0] - shared_west < 2 * halo:
            problems.append(f"{inst.getName()} leaves no room for logic at its pins")
        if box[0] < shared_west:
            problems.append(f"{inst.getName()} is not in the shared column")
    report.rule("dq_quant", "engines R0 stacked from the south east of the west strip, buffers R0 in the shared column",
                problems)
    return lanes


def check_top_port_buffers(report, block, strip, halo):
    core = box_of(block.getCoreArea())
    rows_east = core[0] + strip - halo
    problems = []
    buffered = 0
    for bterm in signal_bterms(block):
        if not bterm.getName().startswith("coef_"):
            continue
        net = bterm.getNet()
        pins = list(net.getITerms()) if net else []
        masters = [pin.getInst().getMaster().getName() for pin in pins]
        if len(pins) != 1 or not masters[0].startswith(("BUF", "HB")):
            problems.append(f"{bterm.getName()} meets {', '.join(masters) or 'nothing'}, not one buffer")
            continue
        box = box_of(pins[0].getInst())
        if box[0] < core[0] or box[2] > rows_east:
            problems.append(f"{bterm.getName()} has its buffer {pins[0].getInst().getName()} "
                            f"at x = {microns(block, box[0]):.2f}, outside the west strip")
            continue
        buffered += 1
    report.rule("dq_quant", f"coef_* ports buffered in the {microns(block, strip):.2f} um west strip", problems,
                f"{buffered} buffers")


def check_top_pins(report, block, lanes, channel):
    problems = []
    core = box_of(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    window = (middle - channel / 2, middle + channel / 2)
    widths = {}
    for bterm in block.getBTerms():
        match = re.match(r"^(\w+)\[(\d+)\]$", bterm.getName())
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    shared_west = max((box_of(i)[2] for i in lanes.values()), default=core[0])
    shared_middle = (shared_west + core[2]) / 2
    for bterm in signal_bterms(block):
        name = bterm.getName()
        (x0, y0, x1, y1), _ = pin_box(bterm)
        side = pin_side(block, bterm)
        match = re.match(r"^(coef_\w+|lvl_\w+)\[(\d+)\]$", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            lane = index // (widths[base] // LANES)
            want = "west" if base.startswith("coef_") else "east"
            stripe = box_of(lanes[lane]) if lane in lanes else None
            if side != want:
                problems.append(f"{name} on the {side} edge, not {want}")
            elif stripe and not (stripe[1] <= y0 and y1 <= stripe[3]):
                problems.append(f"{name} outside the stripe of engine {lane}")
        elif name.startswith("ctx_"):
            if side != "east" or not (window[0] <= y0 and y1 <= window[1]):
                problems.append(f"{name} not in the middle of the east edge")
        elif name.startswith("cfg_"):
            if side != "south" or x0 < shared_middle:
                problems.append(f"{name} not at the east end of the south edge")
        elif side != "south":
            problems.append(f"{name} on the {side} edge, not south")
    report.rule("dq_quant", "pins: lanes at their stripes, ctx_* mid-east, cfg_* south-east, "
                "clocks, resets and scan south", problems)


def check_utilization(report, engine_block, top_block, target, final):
    engine_area = sum(area(i) for i in engine_block.getInsts())
    top_area = 0
    for inst in top_block.getInsts():
        if inst.getMaster().getName() == "dq_engine":
            top_area += engine_area
        else:
            top_area += area(inst)
    core = box_of(top_block.getCoreArea())
    utilization = top_area / ((core[2] - core[0]) * (core[3] - core[1]))
    problems = []
    if final:
        # repair and hold buffers come after the floorplan, so the final figure is reported only
        report.rule("dq_quant", "cells of both levels and macros over the core, final", problems,
                    f"{utilization:.1%}")
        return
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append(f"{utilization:.1%} is more than {UTILIZATION_TOLERANCE:.0%} from {target:.0%}")
    report.rule("dq_quant", f"cells of both levels and macros over the core near {target:.0%}", problems,
                f"{utilization:.1%}")


def check_slvt(report, level, block):
    flavors = [re.search(r"_ASAP7_75t_(L|R|SL)$", i.getMaster().getName())
               for i in block.getInsts() if not is_fill(i)]
    flavors = [match.group(1) for match in flavors if match]
    share = flavors.count("SL") / max(1, len(flavors))
    problems = [f"{share:.1%} of the cells are SLVT"] if share > SLVT_LIMIT else []
    report.rule(level, f"SLVT at most {SLVT_LIMIT:.0%} of the cells", problems, f"{share:.1%}")


# ------------------------------------------------------------------ broken copies

def break_copies(engine_path, top_path, folder):
    """Copies with a mirrored ring macro and a broken chain in the engine, and
    mirrored context buffers and a lane buffer outside the west strip in the top."""
    folder.mkdir(parents=True, exist_ok=True)
    db, block = load(engine_path)
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_64x64" and "u_ring_a/" in inst.getName():
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
    first = next(i for i in block.getInsts() if i.getMaster().findMTerm("SI") is not None)
    first.findITerm("SI").disconnect()
    broken_engine = folder / "dq_engine.odb"
    odb.write_db(db, str(broken_engine))

    db, block = load(top_path)
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeram_256x64":
            inst.setPlacementStatus("PLACED")
            inst.setOrient("MY")

    # one lane buffer out of the west strip
    bterm = next(b for b in signal_bterms(block) if b.getName().startswith("coef_") and b.getNet())
    buffer = next(iter(bterm.getNet().getITerms())).getInst()
    x, y = buffer.getLocation()
    buffer.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
    broken_top = folder / "dq_quant.odb"
    odb.write_db(db, str(broken_top))
    return broken_engine, broken_top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", type=pathlib.Path, required=True)
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--final", action="store_true",
                        help="final databases: fill cells left out, utilization reported only")
    parser.add_argument("--break", dest="broken", type=pathlib.Path,
                        help="check copies with a fault in each level, made in this folder")
    args = parser.parse_args()

    for path in (args.engine, args.top):
        if not path.exists():
            print(f"FAIL  no database at {path}")
            sys.exit(1)
    if args.broken:
        args.engine, args.top = break_copies(args.engine, args.top, args.broken)
        print(f"checking broken copies in {args.broken}")

    plan = settings(ROOT / "flow" / "floorplan.mk")
    engine_settings = settings(ROOT / "flow" / "dq_engine" / "config.mk")
    top_settings = settings(ROOT / "flow" / "dq_quant" / "config.mk")
    dbu = 1000
    halo = round(float(plan["DQ_MACRO_HALO"]) * dbu)
    channel = round(float(plan["DQ_CONTEXT_CHANNEL"]) * dbu)
    strip = round(float(plan["DQ_TOP_WEST_STRIP"]) * dbu)

    report = Report()
    _, engine = load(args.engine)
    _, top = load(args.top)
    for block in (engine, top):
        if block.getDbUnitsPerMicron() != dbu:
            sys.exit(f"unexpected database unit in {block.getName()}")

    check_utilization(report, engine, top, float(plan["DQ_TARGET_UTILIZATION"]), args.final)
    check_halos(report, "dq_engine", engine, halo)
    check_halos(report, "dq_quant", top, halo)
    check_engine_pins(report, engine)
    lanes = check_top_macros(report, top, halo, strip)
    check_top_port_buffers(report, top, strip, halo)
    check_top_pins(report, top, lanes, channel)
    check_engine_rings(report, engine, halo)
    check_scan(report, "dq_engine", engine, engine_settings["DQ_SCAN_CHAINS"].split(),
               engine_settings.get("DQ_PORT_CLOCKS", "*:clk_core").split())
    check_scan(report, "dq_quant", top, top_settings["DQ_SCAN_CHAINS"].split(),
               top_settings["DQ_PORT_CLOCKS"].split())
    check_slvt(report, "dq_engine", engine)
    check_slvt(report, "dq_quant", top)
    check_layers(report, "dq_engine", engine, engine_settings["MAX_ROUTING_LAYER"])
    check_layers(report, "dq_quant", top, top_settings["MAX_ROUTING_LAYER"])

    print(f"{report.failed} rules failed" if report.failed else "all floorplan rules pass")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
