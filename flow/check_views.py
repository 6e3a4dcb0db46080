"""Check the integration views of dq_quant against each other and against the port budgets."""

import argparse
import fnmatch
import pathlib
import re
import shutil
import sys
import tomllib

import klayout.db

TOP = "dq_quant"
ENGINE = "dq_engine"
ENGINE_COPIES = 4
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLY_LAYER = "M7"
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 8)]
# core offset from the die edge (Floorplan, Outline)
CORE_BAND_UM = 2.16
MEAN_ARRIVAL_WORDS = ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "clock_arrival::")

# Scan pins take the budget of their chain's clock (Timing constraints, Scan
# pins). Chain 18 runs on clk_cfg, so in the functional mode it has the budget
# of the configuration port.
CHAIN_CLOCK_BUDGET = {"clk_cfg": "cfg_*"}


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, view, name, problems, detail=""):
        status = "FAIL" if problems else "PASS"
        if problems:
            self.failed.append(f"{view} {name}")
        print(f"{status}  {view:12} {name}{'  (' + detail + ')' if detail else ''}")
        for problem in problems[:8]:
            print(f"        {problem}")
        if len(problems) > 8:
            print(f"        ... {len(problems) - 8} more")

    def note(self, view, text):
        print(f"note  {view:12} {text}")


def compress(names):
    """cfg_wdata[16], cfg_wdata[17], ... as cfg_wdata[16:17]"""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, [])
    parts = []
    for base, bits in sorted(groups.items()):
        if not bits:
            parts.append(base)
            continue
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts += [f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]" for low, high in runs]
    return ", ".join(parts)


def differences(label_a, set_a, label_b, set_b):
    problems = []
    if set_a - set_b:
        problems.append(f"in {label_a} only: {compress(set_a - set_b)}")
    if set_b - set_a:
        problems.append(f"in {label_b} only: {compress(set_b - set_a)}")
    return problems


# ------------------------------------------------------------------ readers

def read_netlist(path, module):
    """{port: direction} of a module, and the module's text"""
    text = path.read_text()
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, body


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER (\S+) ;", pin_body)),
        }
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": obstructions,
    }


def read_liberty(path):
    """cell name and {pin: (direction, [(related_pin, timing_type)])}"""
    text = path.read_text()
    cell = re.search(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced braces after pin {match.group(1)} in {path}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        block = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        arcs = []
        for timing in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", block, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else ""))
        pins[match.group(1)] = (direction.group(1) if direction else "", arcs)
    return (cell.group(1) if cell else ""), pins


def sdc_commands(text):
    return [line for line in re.sub(r"\\\n\s*", " ", text).splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def read_sdc(path):
    text = path.read_text()
    clocks, delays, cases, bounded = {}, {}, set(), set()
    for command in sdc_commands(text):
        words = command.split()
        ports = re.findall(r"get_ports \{([^}]+)\}", command)
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            period = float(re.search(r"-period (\S+)", command).group(1))
            clocks[name] = {"period": period, "ports": ports, "uncertainty": {}}
        elif words[0] == "set_clock_uncertainty" and words[1] in ("-setup", "-hold"):
            clocks[words[3]]["uncertainty"][words[1][1:]] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", command)
            sides = [side for side in ("min", "max") if f" -{side} " in f" {command} "] or ["min", "max"]
            for port in ports:
                entry = delays.setdefault(port, {"command": words[0], "clocks": set()})
                entry["clocks"].add(clock.group(1) if clock else "")
                for side in sides:
                    entry[side] = float(words[1])
        elif words[0] == "set_case_analysis":
            cases.update(ports)
        elif words[0] == "set_max_delay":
            bounded.update(ports)
    return text, clocks, delays, cases, bounded


def read_budgets(config_path):
    """[[timing.clock]] and [[timing.port]] entries, the included limits first"""
    config = tomllib.loads(config_path.read_text())
    files = [config_path.parent.parent / config["include"]] if "include" in config else []
    clocks, ports = [], []
    for data in [tomllib.loads(path.read_text()) for path in files] + [config]:
        timing = data.get("timing", {})
        clocks += timing.get("clock", [])
        ports += timing.get("port", [])
    return clocks, ports


# ------------------------------------------------------------------ budgets

def applies(entry, port, mode):
    return fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [mode])


def budget(entries, port, key, mode, clock):
    """(min, max) in ns: the first named entry of the mode, else the port's
    functional budget, else the catch-all entry of the mode"""
    if port.startswith("scan_") and mode == "func" and clock in CHAIN_CLOCK_BUDGET:
        pattern = CHAIN_CLOCK_BUDGET[clock]
        for entry in entries:
            if entry["name"] == pattern and key in entry and "func" in entry.get("modes", ["func"]):
                return tuple(entry[key])
    for wanted, named in ((mode, True), ("func", True), (mode, False)):
        for entry in entries:
            if key in entry and (entry["name"] != "*") == named and applies(entry, port, wanted):
                return tuple(entry[key])
    return None


def clock_entry(entries, clock, mode):
    for entry in entries:
        if fnmatch.fnmatchcase(clock, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry
    return None


# ------------------------------------------------------------------ checks

def check_netlists(report, views):
    ports, body = read_netlist(views / f"{TOP}.v", TOP)
    engine_ports, engine_body = read_netlist(views / f"{ENGINE}.v", ENGINE)
    problems = []
    copies = re.findall(rf"^\s*{ENGINE}\s+(\S+)\s*\(", body, re.M)
    if len(copies) != ENGINE_COPIES:
        problems.append(f"{TOP}.v instantiates {ENGINE} {len(copies)} times, not {ENGINE_COPIES}")
    if re.search(rf"^module {ENGINE}\b", (views / f"{TOP}.v").read_text(), re.M):
        problems.append(f"{TOP}.v holds its own {ENGINE} module")
    scan = {}
    for name, text, names in ((TOP, body, ports), (ENGINE, engine_body, engine_ports)):
        scan[name] = len(re.findall(r"^\s*SDFH\w*\s", text, re.M))
        if not scan[name]:
            problems.append(f"{name}.v has no scan flops")
        if "scan_en" not in names or not any(port.startswith("scan_in[") for port in names):
            problems.append(f"{name}.v has no scan ports")
    chains = sum(port.startswith("scan_in[") for port in ports)
    report.rule("netlist", "engine copies and scan", problems,
                f"{len(ports)} ports, {len(copies)} engine copies, {chains} chains, "
                f"{scan[TOP]} scan flops in the top and {scan[ENGINE]} in each engine")
    return ports


def check_lef(report, views, ports):
    lef = read_lef(views / f"{TOP}.lef")
    signal = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = differences("the LEF", signal, "the netlist", set(ports))
    problems += [f"{name} is {lef['pins'][name]['direction']} in the LEF, {ports[name]} in the netlist"
                 for name in sorted(signal & set(ports)) if lef["pins"][name]["direction"] != ports[name]]
    report.rule("lef", "pins match the netlist", problems, f"{len(signal)} signal pins")

    problems = []
    if lef["name"] != TOP:
        problems.append(f"the macro is {lef['name']}")
    uses = sorted(pin["use"] for pin in supply.values())
    if uses != ["GROUND", "POWER"]:
        problems.append(f"supply pins {sorted(supply)} have uses {uses}")
    for name, pin in sorted(supply.items()):
        if pin["layers"] != {SUPPLY_LAYER}:
            problems.append(f"{name} is on {sorted(pin['layers'])}, not {SUPPLY_LAYER} alone")
    report.rule("lef", f"supply pins on {SUPPLY_LAYER}", problems, ", ".join(sorted(supply)))

    # Above the signal pins the abstract stops at the core edge and lists the
    # block's own shapes in the band outside it (flow/abstract_lef.tcl).
    problems = []
    pin_layers = {layer for name in signal for layer in lef["pins"][name]["layers"]}
    top_pin_layer = max((OBSTRUCTED_LAYERS.index(layer) for layer in pin_layers if layer in OBSTRUCTED_LAYERS),
                        default=None)
    if lef["size"] is None or top_pin_layer is None:
        problems.append("no SIZE" if lef["size"] is None else "no signal pin on M1 to M7")
    else:
        width, height = lef["size"]
        for index, layer in enumerate(OBSTRUCTED_LAYERS):
            rects = lef["obstructions"].get(layer, [])
            band = 0.0 if index <= top_pin_layer else CORE_BAND_UM
            if not any(x0 <= band + 1e-3 and y0 <= band + 1e-3 and x1 >= width - band - 1e-3
                       and y1 >= height - band - 1e-3 for x0, y0, x1, y1 in rects):
                where = "the whole die" if band == 0.0 else f"the die but a band of {band} um"
                problems.append(f"{layer} is not obstructed over {where}")
            outside = [rect for rect in rects if min(rect[:2]) < -1e-3 or rect[2] > width + 1e-3
                       or rect[3] > height + 1e-3]
            if outside:
                problems.append(f"{layer} has {len(outside)} obstructions outside the die")
    report.rule("lef", "obstructions M1 to M7 over the die", problems,
                f"{lef['size'][0]} x {lef['size'][1]} um" if lef["size"] else "")
    return lef


def check_gds(report, views, lef):
    layout = klayout.db.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    problems = [] if tops == [TOP] else [f"top cells {tops}"]
    top = layout.cell(TOP)
    engine = layout.cell(ENGINE)
    copies = 0
    if engine is None:
        problems.append(f"no {ENGINE} cell")
    elif top is not None:
        copies = sum(inst.size() for inst in top.each_inst() if inst.cell_index == engine.cell_index())
        shapes = sum(engine.shapes(layer).size() for layer in layout.layer_indexes())
        children = engine.child_instances()
        if copies != ENGINE_COPIES:
            problems.append(f"{TOP} places {ENGINE} {copies} times")
        if not shapes or not children:
            problems.append(f"the {ENGINE} cell is empty ({shapes} shapes, {children} instances)")
    detail = f"{copies} copies of {ENGINE}"
    if engine is not None:
        detail += f" with {engine.child_instances()} instances"
    report.rule("gds", f"{ENGINE} merged into {TOP}", problems, detail)

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not cell.is_top() and cell.name.startswith("fake"))
    if empty:
        report.note("gds", f"cells without layout, placeholders of the kit: {', '.join(empty)}")

    labels = set()
    if top is not None:
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    problems = differences("the GDS labels", labels, "the LEF", set(lef["pins"]))
    report.rule("gds", "labels match the LEF pins", problems, f"{len(labels)} labels")


def check_liberty(report, views, ports, supply, sdcs):
    _, _, delays, cases, bounded = sdcs["func"]
    clock_ports = {port: name for name, clock in sdcs["func"][1].items() for port in clock["ports"]}
    for corner in CORNERS:
        cell, pins = read_liberty(views / f"{TOP}_{corner}.lib")
        view = f"liberty {corner}"
        problems = [] if cell == TOP else [f"the cell is {cell}"]
        problems += differences("the Liberty", set(pins) - supply, "the netlist", set(ports))
        problems += [f"{name} is {pins[name][0]} in the Liberty, {ports[name]} in the netlist"
                     for name in sorted(set(pins) & set(ports)) if pins[name][0] != ports[name]]
        report.rule(view, "pins match the netlist", problems, f"{len(pins)} pins")

        problems, unarced = [], []
        for port in sorted(set(pins) & set(ports)):
            arcs = pins[port][1]
            if port in clock_ports:
                kinds = {kind for _, kind in arcs}
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    problems.append(f"clock {port} has no clock tree path")
                continue
            if not arcs:
                if port not in cases:
                    unarced.append(port)
                continue
            wanted = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}[ports[port]]
            kinds = {kind for _, kind in arcs}
            if not kinds <= wanted or not kinds & wanted:
                problems.append(f"{port} has arcs {sorted(kinds)}")
            related = {clock_ports.get(pin, pin) for pin, _ in arcs}
            sdc_clocks = delays.get(port, {}).get("clocks", set())
            # A bounded crossing is timed at the register on its far side, so
            # the model relates it to that register's clock.
            if port in bounded:
                continue
            if related != sdc_clocks:
                problems.append(f"{port} is related to {sorted(related)} in the Liberty, "
                                f"{sorted(sdc_clocks) or 'no clock'} in the SDC")
        report.rule(view, "arcs follow the SDC's clocks", problems)
        if unarced:
            report.note(view, f"{len(unarced)} ports reach no register and have no arc: {compress(unarced)}")


def check_sdc(report, views, ports, clock_entries, port_entries):
    sdcs = {}
    for mode in MODES:
        path = views / f"{TOP}_{mode}.sdc"
        view = f"sdc {mode}"
        text, clocks, delays, cases, bounded = sdcs[mode] = read_sdc(path)

        problems = [f"it still holds '{word}'" for word in MEAN_ARRIVAL_WORDS if word in text]
        problems += [f"it sources a file: {command}" for command in sdc_commands(text)
                     if command.split()[0] in ("source", "read_sdc", "include")]
        report.rule(view, "stands alone", problems)

        problems = []
        for name, clock in sorted(clocks.items()):
            entry = clock_entry(clock_entries, name, mode)
            if entry is None:
                problems.append(f"{name} has no limit")
                continue
            expected = {"period": entry["period_ns"] * 1000, "hold": entry["uncertainty_ns"][0] * 1000,
                        "setup": entry["uncertainty_ns"][1] * 1000}
            found = {"period": clock["period"], **clock["uncertainty"]}
            for key, value in expected.items():
                if key not in found or abs(found[key] - value) > 1e-3:
                    problems.append(f"{name} {key} {found.get(key)} ps, not {value:g} ps")
        report.rule(view, "clocks in ps match the limits", problems, ", ".join(sorted(clocks)))

        clock_ports = {port for clock in clocks.values() for port in clock["ports"]}
        problems = []
        for port, direction in sorted(ports.items()):
            command = {"input": "set_input_delay", "output": "set_output_delay"}[direction]
            if port in clock_ports or port in cases:
                continue
            if port in delays:
                entry = delays[port]
                if entry["command"] != command or "min" not in entry or "max" not in entry:
                    problems.append(f"{port} has {entry['command']} with {sorted(set(entry) & {'min', 'max'})}")
                elif len(entry["clocks"]) != 1:
                    problems.append(f"{port} counts from {sorted(entry['clocks'])}")
            elif direction != "input" or port not in bounded:
                problems.append(f"{port} is not constrained")
        report.rule(view, "every port constrained", problems)

        problems, checked = [], 0
        for port, entry in sorted(delays.items()):
            if port not in ports:
                problems.append(f"{port} is not a port of the netlist")
                continue
            key = "input_ns" if entry["command"] == "set_input_delay" else "output_ns"
            clock = next(iter(entry["clocks"]))
            expected = budget(port_entries, port, key, mode, clock)
            if expected is None:
                problems.append(f"{port} has no budget in the limits")
                continue
            checked += 1
            for side, value in zip(("min", "max"), expected):
                if side in entry and abs(entry[side] - value * 1000) > 1e-3:
                    problems.append(f"{port} -{side} {entry[side]:g} ps, budget {value * 1000:g} ps")
        report.rule(view, "delays equal the budgets", problems, f"{checked} ports")
    return sdcs


def check_spef(report, views):
    problems = []
    for level in (TOP, ENGINE):
        for corner in CORNERS:
            path = views / f"{level}_{corner}.spef"
            if not path.is_file():
                problems.append(f"no {path.name}")
                continue
            with path.open() as spef:
                header = spef.read(4096)
            design = re.search(r'^\*DESIGN "([^"]+)"', header, re.M)
            if not design or design.group(1) != level:
                problems.append(f"{path.name} is for {design.group(1) if design else 'no design'}")
    report.rule("spef", "both levels at every corner", problems)


# ------------------------------------------------------------------ broken copy

def break_copy(views, folder):
    """A copy with one LEF pin and one Liberty pin dropped, one setup arc of the SS
    model shortened, the M3 obstruction cut back from the die edge, one budget changed
    and at_mean_arrival called again in the functional SDC, and one scan input
    left without its delay in the shift SDC"""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (folder / path.name).symlink_to(path.resolve())

    lef = (views / f"{TOP}.lef").read_text()
    lef = re.sub(r"^  PIN lvl_valid\[2\]\n.*?^  END lvl_valid\[2\]\n", "", lef, count=1, flags=re.S | re.M)
    lef, count = re.subn(r"(^    LAYER M3 ;\n\s*RECT\s+)0 0 ", r"\g<1>0.5 0.5 ", lef, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no obstruction of M3 over the whole die to cut")
    (folder / f"{TOP}.lef").unlink()
    (folder / f"{TOP}.lef").write_text(lef)

    liberty = (views / f"{TOP}_FF.lib").read_text()
    start = liberty.index('pin("ctx_ready")')
    end = liberty.index('pin("', start + 1)
    (folder / f"{TOP}_FF.lib").unlink()
    (folder / f"{TOP}_FF.lib").write_text(liberty[:start] + liberty[end:])

    # One setup arc of the SS model made 20 ps shorter, for the comparison with the
    # layout. Both edges are moved, because the comparison reads the worse one.
    liberty = (views / f"{TOP}_SS.lib").read_text()
    unit_ps = {"1ps": 1.0, "1ns": 1000.0}[re.search(r'time_unit\s*:\s*"?(\w+)"?', liberty).group(1)]
    pin = liberty.index('pin("coef_data[5]")')
    arc = liberty.index("timing_type : setup_rising;", pin)
    following = liberty.index('pin("', pin + 1)
    if arc > following:
        raise ValueError("coef_data[5] has no setup arc in the SS model")
    end = liberty.find("timing()", arc)
    end = following if end < 0 else min(end, following)
    values = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - 20 / unit_ps:.6g}",
                    liberty[arc:end])
    (folder / f"{TOP}_SS.lib").unlink()
    (folder / f"{TOP}_SS.lib").write_text(liberty[:arc] + values + liberty[end:])

    sdc = (views / f"{TOP}_func.sdc").read_text()
    sdc, count = re.subn(r"^(set_output_delay )530\.0+( .* -max .*\{lvl_data\[5\]\}\]\s*)$", r"\g<1>560.0000\2",
                         sdc, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no budget of lvl_data[5] to change")
    sdc = sdc.replace("current_design dq_quant\n",
                      "current_design dq_quant\nset core_clock [at_mean_arrival clk_core]\n", 1)
    (folder / f"{TOP}_func.sdc").unlink()
    (folder / f"{TOP}_func.sdc").write_text(sdc)

    sdc = (views / f"{TOP}_shift.sdc").read_text()
    sdc, count = re.subn(r"^set_input_delay .*\{scan_in\[18\]\}\]\n", "", sdc, flags=re.M)
    if count != 2:
        raise ValueError(f"found {count} input delays of scan_in[18], not 2")
    (folder / f"{TOP}_shift.sdc").unlink()
    (folder / f"{TOP}_shift.sdc").write_text(sdc)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--break", dest="broken", type=pathlib.Path,
                        help="check a copy with a fault in the LEF, a Liberty and both SDCs, made in this folder")
    args = parser.parse_args()

    names = [f"{TOP}.v", f"{ENGINE}.v", f"{TOP}.lef", f"{TOP}.gds"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (args.views / name).is_file()]
    if missing:
        print(f"FAIL  no {', '.join(missing)} in {args.views}")
        return 1
    views = args.views
    if args.broken:
        views = break_copy(args.views, args.broken)
        print(f"checking the broken copy in {views}")

    clock_entries, port_entries = read_budgets(args.config)
    report = Report()
    ports = check_netlists(report, views)
    lef = check_lef(report, views, ports)
    check_gds(report, views, lef)
    check_spef(report, views)
    sdcs = check_sdc(report, views, ports, clock_entries, port_entries)
    supply = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check_liberty(report, views, ports, supply, sdcs)

    print(f"{len(report.failed)} view rules failed" if report.failed else "all view rules pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR  the view check stopped: {error!r}")
        sys.exit(2)
