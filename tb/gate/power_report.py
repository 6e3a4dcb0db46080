#!/usr/bin/env python3
"""Write the power page of the documentation from the three gate-level power runs.

The instance listing of each run is split by level and by kind of cell, and it
must add up to report_power's groups of the same session. Anything missing,
unread or inconsistent stops the report.
"""

import argparse
import gzip
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

RUNS = {
    "workload": ("full load", "all four lanes take a word every cycle"),
    "idle": ("idle", "clocks running, no coefficient, tables loaded"),
    "one_engine": ("one engine busy", "lane 0 busy, lanes 1 to 3 idle"),
}
KINDS = {
    "clock_tree": "clock tree",
    "registers": "registers",
    "combinational": "combinational",
    "clock_gates": "clock gates",
}
COLUMNS = ("level", "instance", "cell", "macro", "clock_gate", "clock_network", "register", "buffer_or_inverter",
           "pins", "pins_annotated", "charged_vcd", "charged_clock", "charged_none", "clock_pins",
           "clock_pins_annotated", "internal_w", "switching_w", "leakage_w", "total_w")
FLAGS = COLUMNS[3:8]
COUNTS = COLUMNS[8:15]
POWERS = COLUMNS[15:]
NUMBER_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}

# sign-off's bar on pins annotated from the simulation, clock pins included
ANNOTATED_MIN = 0.95

# report_power prints seven digits, the listing full precision
GROUP_TOLERANCE = 1e-4


class ReportError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or (value < 0 and not signed):
        raise ReportError(f"{where}: {text} is out of range")
    return value


def kind_of(row, where):
    if row["macro"]:
        return "macro"
    if row["clock_network"]:
        return "clock_gates" if row["clock_gate"] else "clock_tree"
    if row["clock_gate"]:
        raise ReportError(f"{where}: clock gate {row['instance']} drives no clock, so report_power counts it elsewhere")
    return "registers" if row["register"] else "combinational"


def read_listing(path):
    lines = read_text(path).splitlines()
    header = {"clocks": {}}
    rows = []
    columns = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key == "clock":
                fields = value.split()
                scale = {"ps": 1e-3, "ns": 1.0}.get(fields[-1]) if len(fields) == 3 else None
                if scale is None:
                    raise ReportError(f"{where}: a clock is a name, a period and its unit, ps or ns")
                header["clocks"][fields[0]] = scale * number(fields[1], where)
            elif key in ("vcd", "liberty"):
                header[key] = value.split()
            else:
                raise ReportError(f"{where}: unknown header '{key}'")
            continue
        fields = line.split("\t")
        if columns is None:
            if tuple(fields) != COLUMNS:
                raise ReportError(f"{where}: the column names are not those of power_instances.tcl")
            columns = fields
            continue
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        for flag in FLAGS:
            if row[flag] not in ("0", "1"):
                raise ReportError(f"{where}: flag {flag} is '{row[flag]}'")
            row[flag] = row[flag] == "1"
        for count in COUNTS:
            if not row[count].isdigit():
                raise ReportError(f"{where}: count {count} is '{row[count]}'")
            row[count] = int(row[count])
        if max(row["pins_annotated"], row["charged_vcd"] + row["charged_clock"] + row["charged_none"],
               row["clock_pins"]) > row["pins"] \
                or row["clock_pins_annotated"] > min(row["clock_pins"], row["pins_annotated"]):
            raise ReportError(f"{where}: pin counts do not nest")
        # Liberty's internal energy can dip below zero on a cell that barely switches.
        for power in POWERS:
            row[power] = number(row[power], where, signed=power != "leakage_w")
        row["kind"] = "ports" if row["instance"] == "ports" and row["cell"] == "ports" else kind_of(row, where)
        rows.append(row)
    if columns is None or not rows:
        raise ReportError(f"{path}: no instances listed")
    for key in ("vcd", "liberty"):
        if not header.get(key):
            raise ReportError(f"{path}: no '{key}' header")
    if not header["clocks"]:
        raise ReportError(f"{path}: no clock header")
    if sum(row["kind"] == "ports" for row in rows) != 1:
        raise ReportError(f"{path}: the top ports must be listed exactly once")
    return header, rows


def read_power(path):
    try:
        report = json.loads(read_text(path))
        groups = {group: float(report[group]["total"]) for group in
                  ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: not a report_power JSON ({error})") from None
    return groups


def read_annotation(path):
    log = read_text(path)
    annotated = re.search(r"^vcd\s+(\d+)$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", log, re.M)
    if annotated is None or unannotated is None:
        raise ReportError(f"{path}: no activity annotation")
    return int(annotated.group(1)), int(unannotated.group(1))


def read_window(path):
    fields = read_text(path).split()
    if len(fields) != 2:
        raise ReportError(f"{path}: a window is two times in ns")
    start, end = (number(field, path) for field in fields)
    if end <= start:
        raise ReportError(f"{path}: the window ends before it starts")
    return start, end


def close(value, reference):
    return abs(value - reference) <= GROUP_TOLERANCE * max(abs(reference), 1e-9)


def summarize(name, power_path, log_path, listing_path, window_path):
    groups = read_power(power_path)
    annotated, unannotated = read_annotation(log_path)
    header, rows = read_listing(listing_path)
    window = read_window(window_path)
    if Path(header["vcd"][0]).stem != name:
        raise ReportError(f"{listing_path}: the listing was made from {header['vcd'][0]}, not from the {name} run")

    levels = {}
    for row in rows:
        if row["kind"] == "ports":
            continue
        level = levels.setdefault(row["level"], {kind: 0.0 for kind in (*KINDS, "macro")} | {"count": {}})
        level[row["kind"]] += row["total_w"]
        level["count"][row["kind"]] = level["count"].get(row["kind"], 0) + 1
    engines = sorted(level for level in levels if level != "top")
    if "top" not in levels or not engines:
        raise ReportError(f"{listing_path}: the top's own cells and at least one engine must be listed")
    for level, figures in levels.items():
        for kind in (*KINDS, "macro"):
            if not figures["count"].get(kind):
                raise ReportError(f"{listing_path}: {level} has no cell of the kind '{KINDS.get(kind, 'macro')}'")

    sums = {kind: sum(row["total_w"] for row in rows if row["kind"] == kind) for kind in (*KINDS, "macro")}
    checks = {
        "Clock": sums["clock_tree"] + sums["clock_gates"],
        "Sequential": sums["registers"],
        "Combinational": sums["combinational"],
        "Macro": sums["macro"],
        "Total": sum(sums.values()),
    }
    for group, value in checks.items():
        if not close(value, groups[group]):
            raise ReportError(f"{name}: the listing gives {1e3 * value:.4f} mW of {group.lower()} power, "
                              f"report_power {1e3 * groups[group]:.4f} mW")
    agreement = max(abs(value - groups[group]) / groups[group] for group, value in checks.items() if groups[group])

    pins = {count: sum(row[count] for row in rows) for count in COUNTS}
    if pins["pins_annotated"] != annotated or pins["pins"] != annotated + unannotated:
        raise ReportError(f"{name}: the listing counts {pins['pins_annotated']} of {pins['pins']} pins from the "
                          f"dump, the session {annotated} of {annotated + unannotated}")
    if pins["clock_pins"] == 0:
        raise ReportError(f"{listing_path}: no pin on the clock network")
    pins["charged_none_macro"] = sum(row["charged_none"] for row in rows if row["kind"] == "macro")
    share = pins["pins_annotated"] / pins["pins"]
    if share < ANNOTATED_MIN:
        raise ReportError(f"{name}: {100 * share:.2f}% of pins are annotated from the simulation, "
                          f"under {100 * ANNOTATED_MIN:.0f}%")

    macros = {}
    for row in rows:
        if row["kind"] == "macro":
            entry = macros.setdefault(row["cell"], {"count": 0, "power": 0.0, "levels": set()})
            entry["count"] += 1
            entry["power"] += row["total_w"]
            entry["levels"].add("top" if row["level"] == "top" else "engine")

    return {
        "name": name,
        "window": window,
        "header": header,
        "levels": levels,
        "engines": engines,
        "groups": groups,
        "agreement": agreement,
        "pins": pins,
        "unannotated": [row for row in rows if row["pins"] > row["pins_annotated"]],
        "macros": macros,
        "clock_tree_cells": sorted({row["cell"] for row in rows
                                    if row["kind"] == "clock_tree" and not row["buffer_or_inverter"]}),
    }


def check_clocks(clocks, design_path):
    try:
        design = {clock["port"]: float(clock["period_ns"]) for clock in json.loads(read_text(design_path))["clocks"]}
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{design_path}: cannot read the clocks ({error})") from None
    if "clk_core" not in design:
        raise ReportError(f"{design_path}: no clk_core")
    for port, period in design.items():
        if port not in clocks:
            raise ReportError(f"the power runs have no clock {port}")
        if abs(clocks[port] - period) > 0.01 * period:
            raise ReportError(f"the power runs clock {port} at {clocks[port]:g} ns, the design at {period:g} ns")


def liberty_conditions(path):
    text = read_text(path)
    first_cell = re.search(r"^\s*cell\s*\(", text, re.M)
    head = text[:first_cell.start()] if first_cell else text
    values = {}
    for key in ("nom_process", "nom_voltage", "nom_temperature", "default_operating_conditions"):
        match = re.search(rf"\b{key}\s*:\s*\"?([^;\"\s]+)\"?\s*;", head)
        if match is None:
            raise ReportError(f"{path}: no {key} in the library header")
        values[key] = match.group(1)
    return values


def conditions(libraries, macro_cells):
    cells, macros = {}, {}
    for library in libraries:
        stem = Path(library).name
        values = liberty_conditions(library)
        macro = next((cell for cell in macro_cells if stem.startswith(cell + ".")), None)
        if macro:
            views = sorted(path.name for path in Path(library).parent.glob(f"{macro}*.lib*"))
            macros[macro] = values | {"file": stem, "views": views}
            continue
        corner = re.search(r"_(TT|SS|FF)_", stem)
        if corner is None:
            raise ReportError(f"{library}: no corner in the library's name")
        cells[stem] = values | {"corner": corner.group(1)}
    if not cells:
        raise ReportError("no standard-cell library in the power run")
    for cell in macro_cells:
        if cell not in macros:
            raise ReportError(f"no Liberty of {cell} among the power run's libraries")
    seen = {(entry["corner"], entry["nom_voltage"], entry["nom_temperature"]) for entry in cells.values()}
    if len(seen) != 1:
        raise ReportError(f"the standard-cell libraries disagree on corner, voltage or temperature: {sorted(seen)}")
    corner, voltage, temperature = seen.pop()
    return {"corner": corner, "voltage": float(voltage), "temperature": float(temperature),
            "libraries": len(cells), "macros": macros}


def signoff_macro_power(paths):
    adders = {}
    pending = [Path(path) for path in paths]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            configuration = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise ReportError(f"{path}: {error}") from None
        if "include" in configuration:
            pending.append(Path(configuration["include"]))
        for cell, value in configuration.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = (float(value), path.name)
    return adders


def parasitics(top_path, engine_path):
    sources = {read_text(path).strip() for path in (top_path, engine_path)}
    if len(sources) != 1:
        raise ReportError(f"the levels' parasitics were made in two ways: {sorted(sources)}")
    wires, _, clocks = sources.pop().partition(", ")
    wires = {"extracted": "extracted from the routed databases with the platform's RCX rules",
             "estimated from placement": "estimated from placement"}.get(wires)
    clocks = {"clock tree": "the clocks are propagated through the clock tree",
              "ideal clocks": "the clocks are ideal"}.get(clocks)
    if wires is None or clocks is None:
        raise ReportError(f"{top_path}: cannot read how the parasitics were made")
    return f"{wires} at both levels, and {clocks}"


def milliwatts(watts):
    value = 1e3 * watts
    if 0 < abs(value) < 0.0005:
        return "< 0.001"
    return f"{value:,.3f}"


def percent(ratio):
    return f"{100 * ratio:.1f}%"


def paragraph(text):
    # Spaces inside inline literals are held, so that a literal never breaks across lines.
    held = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    return textwrap.fill(held, width=79, break_on_hyphens=False, break_long_words=False).replace("\0", " ") + "\n"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def section(title, mark):
    return f"{title}\n{mark * len(title)}\n"


def literals(names):
    return ", ".join(f"``{name}``" for name in names)


def breakdown(run):
    levels = run["levels"]
    engines = run["engines"]

    def row(label, names):
        figures = {kind: sum(levels[name][kind] for name in names) for kind in (*KINDS, "macro")}
        cells = sum(figures[kind] for kind in KINDS)
        return [label] + [milliwatts(figures[kind]) for kind in KINDS] + \
            [milliwatts(cells), milliwatts(figures["macro"]), milliwatts(cells + figures["macro"])]

    rows = [row("top's own cells", ["top"])]
    rows += [row(f"``{engine}``", [engine]) for engine in engines]
    rows.append(row(f"{NUMBER_WORDS.get(len(engines), len(engines))} engines", engines))
    rows.append(row("whole block", ["top", *engines]))
    return table(["level", *KINDS.values(), "cells", "macros", "total"], rows)


def render(runs, arguments, corner, adders, wiring):
    workload = runs["workload"]
    engines = workload["engines"]
    engine_count = NUMBER_WORDS.get(len(engines), str(len(engines)))
    clocks = workload["header"]["clocks"]
    macro_cells = sorted(workload["macros"])
    limits = {"idle": arguments.idle_limit, "one_engine": arguments.one_engine_limit}
    full_cells = workload["groups"]["Total"] - workload["groups"]["Macro"]
    full_total = workload["groups"]["Total"]
    out = []

    out.append(f".. Generated by tb/gate/power_report.py (make power-report) from the power\n"
               f"   runs on the databases of {arguments.run}, commit {arguments.commit}. Do not edit by hand.\n")
    out.append(section("Power", "="))
    out.append(paragraph(
        f"The power of the quantizer is computed from gate-level activity. The bench drives the final netlists of "
        f"both levels, the top with its {engine_count} engines inside it, and OpenSTA charges every pin with the "
        f"toggles that the simulation gives its net, over the parasitics of both levels. Every figure on this "
        f"page comes from the final databases of run {arguments.run} (commit ``{arguments.commit}``) and was "
        f"written by ``tb/gate/power_report.py``, so the page is never edited by hand."))
    out.append(paragraph(
        "Standard-cell power is split four ways. The clock tree is the buffers and inverters on the clock "
        "network. Registers are the flops, with the power of their own clock pins. Clock gates are the ICG "
        "cells, and everything else is combinational. The split follows the groups of OpenSTA's "
        "``report_power``, with the clock gates taken out of its clock group, and each run's instance listing "
        f"must add up to those groups. In these runs they agree within "
        f"{100 * max(run['agreement'] for run in runs.values()):.3f}%, so a sum in the tables below can differ "
        f"from ``report_power``'s total in the last digit."))
    odd = sorted({cell for run in runs.values() for cell in run["clock_tree_cells"]})
    if odd:
        out.append(paragraph(f"Note that the clock tree also holds cells that are neither buffers nor inverters "
                             f"({literals(odd)}), since every output they drive is a clock."))

    out.append(section("Power runs", "-"))
    rows = []
    for name, run in runs.items():
        start, end = run["window"]
        rows.append([RUNS[name][0], f"``test={name}``", f"{start:,.1f} to {end:,.1f} ns",
                     f"{(end - start) / clocks['clk_core']:,.0f}", RUNS[name][1]])
    out.append(table(["run", "bench", "window", "core cycles", "activity"], rows))
    clock_text = " and ".join(f"``{clock}`` at {period:g} ns ({1e3 / period:.0f} MHz)"
                              for clock, period in sorted(clocks.items(), key=lambda item: item[1]))
    out.append(paragraph(
        f"Every run is taken at the typical corner ({corner['corner']}), {corner['voltage']:.2f} V and "
        f"{corner['temperature']:g} C, the nominal conditions of its {corner['libraries']} standard-cell "
        f"libraries, with {clock_text}. The parasitics are {wiring}. The simulation has no delays, so glitches "
        f"carry no power here. They would add mostly to the full-load run, so the ratios read somewhat high."))

    out.append(section("Annotation", "-"))
    out.append(paragraph(
        f"Sign-off asks for the activity of {100 * ANNOTATED_MIN:.0f}% of the pins from the simulation, clock "
        f"pins included, and the report stops below that share. A pin counts as annotated when the dump gives it "
        f"an activity, as OpenSTA's ``report_activity_annotation`` counts. The last three columns give the "
        f"activity that OpenSTA actually charges, which is not always the dump's."))
    rows = []
    for name, run in runs.items():
        pins = run["pins"]
        rows.append([RUNS[name][0], f"{pins['pins']:,}", f"{pins['pins_annotated']:,}",
                     f"{100 * pins['pins_annotated'] / pins['pins']:.2f}%", f"{pins['clock_pins']:,}",
                     f"{100 * pins['clock_pins_annotated'] / pins['clock_pins']:.2f}%", f"{pins['charged_vcd']:,}",
                     f"{pins['charged_clock']:,}", f"{pins['charged_none']:,}"])
    out.append(table(["run", "pins", "annotated", "share", "clock pins", "clock share", "from the dump",
                      "clock's own", "none"], rows))
    none_macro = workload["pins"]["charged_none_macro"]
    none_other = workload["pins"]["charged_none"] - none_macro
    out.append(paragraph(
        "On the clock tree between a clock port and the clock gates, and at the clock pins of the flops that it "
        "feeds directly, OpenSTA charges the clock's own activity of two edges a period. That matches the dump, "
        "since the bench keeps both clocks running through every window."))
    if workload["pins"]["charged_none"]:
        out.append(paragraph(
            f"No activity at all is charged on {none_macro:,} outputs of the SRAM macros and on {none_other:,} "
            f"standard-cell pins in the full-load run. A macro has no Liberty function, so OpenSTA propagates no "
            f"activity out of it and never reaches these pins, and it drops the dump's activity on them. The "
            f"switching of those nets is missing from every figure on this page."))
    unnamed = workload["unannotated"]
    if unnamed and all(re.fullmatch(r"clkload\d+", row["instance"].rsplit("/", 1)[-1]) for row in unnamed):
        out.append(paragraph(
            f"The {sum(row['pins'] - row['pins_annotated'] for row in unnamed):,} pins that the dump does not name "
            f"are the outputs of the clock tree's {len(unnamed):,} dummy loads (``clkload`` cells), which drive "
            f"nothing."))
    elif unnamed:
        kinds = sorted({KINDS.get(row["kind"], row["kind"]) for row in unnamed})
        out.append(paragraph(f"The pins that the dump does not name lie in {len(unnamed):,} instances "
                             f"({', '.join(kinds)})."))

    out.append(section("Ratios", "-"))
    out.append(paragraph(
        f"Idle power must be at most {100 * limits['idle']:.0f}%, and the power with one engine busy at most "
        f"{100 * limits['one_engine']:.0f}%, of full-load power, on standard-cell power and on total power "
        f"alike (Adularia-DQ quantizer specification, Power targets). ``make power-ratios`` judges both from "
        f"the same runs."))
    rows = []
    for name, run in runs.items():
        cells = run["groups"]["Total"] - run["groups"]["Macro"]
        total = run["groups"]["Total"]
        if name == "workload":
            rows.append([RUNS[name][0], milliwatts(cells), "", milliwatts(total), "", "", ""])
            continue
        met = max(cells / full_cells, total / full_total) <= limits[name]
        rows.append([RUNS[name][0], milliwatts(cells), percent(cells / full_cells), milliwatts(total),
                     percent(total / full_total), f"{100 * limits[name]:.0f}%", "met" if met else "not met"])
    out.append(table(["run", "cells (mW)", "of full load", "total (mW)", "of full load", "limit", "status"], rows))

    out.append(section("Breakdown", "-"))
    one = runs["one_engine"]["levels"]
    busiest = max(engines, key=lambda engine: sum(one[engine][kind] for kind in KINDS))
    lane = "lane 0's engine" if busiest == "u_engine0" else "although lane 0 is the busy lane"
    out.append(paragraph(
        f"Power of each level by kind of cell, in mW. The busiest engine of the one-engine run is ``{busiest}``, "
        f"{lane}. Macro power is the SRAMs' as their Liberty gives it (see Macros) and is an estimate."))
    for name, run in runs.items():
        out.append(section(RUNS[name][0].capitalize(), "~"))
        out.append(breakdown(run))

    out.append(section("Macros", "-"))
    views = []
    for cell in macro_cells:
        entry = corner["macros"][cell]
        views.append(f"``{entry['file']}`` with conditions ``{entry['default_operating_conditions']}`` at "
                     f"{float(entry['nom_voltage']):.2f} V")
    single = all(len(corner["macros"][cell]["views"]) == 1 for cell in macro_cells)
    out.append(paragraph(
        f"The SRAM macros are charged by their Liberty in these runs, from the platform: {', '.join(views)}. "
        + ("The platform has no other view of them, so every macro figure is a typical-corner estimate."
           if single else "Every macro figure is an estimate.")))
    rows = []
    for cell in macro_cells:
        entry = workload["macros"][cell]
        where = "top" if entry["levels"] == {"top"} else "engines" if entry["levels"] == {"engine"} else "both"
        adder = adders.get(cell)
        per_run = [milliwatts(runs[name]["macros"][cell]["power"] / entry["count"]) for name in runs]
        rows.append([f"``{cell}``", where, str(entry["count"]), *per_run, f"{adder[0]:.1f}" if adder else "none"])
    out.append(table(["macro", "in", "count", *(f"{RUNS[name][0]}" for name in runs), "sign-off adds"], rows))
    out.append(paragraph("Figures are in mW for each instance."))
    if adders:
        counted = [cell for cell in macro_cells if cell in adders]
        extra = 1e-3 * sum(adders[cell][0] * workload["macros"][cell]["count"] for cell in counted)
        files = sorted({adders[cell][1] for cell in counted})

        def charged(name):
            return percent((runs[name]["groups"]["Total"] + extra) / (full_total + extra))

        out.append(paragraph(
            f"Sign-off's configuration adds a fixed power to each instance of a macro, on top of its Liberty, in "
            f"its own workload run (``macro_mw`` under ``[power]`` in {literals(files)}). The power runs here add "
            f"nothing. For the whole block the adders come to {1e3 * extra:.1f} mW. Were they charged in every "
            f"run, total power would be {charged('idle')} of full load when idle and {charged('one_engine')} with "
            f"one engine busy. Neither figure is judged."))
    missing = [cell for cell in macro_cells if cell not in adders]
    if missing:
        out.append(paragraph(f"Sign-off's configuration adds no fixed power to {literals(missing)}."))

    out.append(section("Commands", "-"))
    out.append(paragraph(
        "The power runs and the ratios come from ``make power-ratios``, which also writes each run's instance "
        "listing from its OpenSTA session. The page is then written by:"))
    out.append(f".. code-block:: sh\n\n    make power-report POWER_RUN={arguments.run} POWER_COMMIT={arguments.commit}\n")
    out.append(paragraph(
        "``make power-report-broken`` hands the generator a listing that has lost one engine and one whose "
        "engines have lost their activity, and it must refuse both."))
    return "\n".join(out)


def check_rst(text, path):
    try:
        import docutils.core
        import docutils.utils
    except ImportError:
        raise ReportError("docutils is needed to check the page") from None
    try:
        docutils.core.publish_doctree(text, source_path=str(path), settings_overrides={
            "report_level": docutils.utils.Reporter.WARNING_LEVEL, "halt_level": docutils.utils.Reporter.WARNING_LEVEL,
            "warning_stream": sys.stderr})
    except docutils.utils.SystemMessage as error:
        raise ReportError(f"the page does not parse: {error}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in RUNS:
        parser.add_argument(f"--{name.replace('_', '-')}", nargs=4, required=True,
                            metavar=("POWER_JSON", "LOG", "INSTANCES", "WINDOW"))
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--one-engine-limit", type=float, required=True)
    parser.add_argument("--parasitics", nargs=2, required=True, metavar=("TOP_SOURCE", "ENGINE_SOURCE"),
                        help="the .source files beside the parasitics of both levels")
    parser.add_argument("--design", required=True, help="design.json, for the clock periods")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off configurations, for their macro power")
    parser.add_argument("--run", required=True, help="the run whose databases were simulated, such as R08")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"R\d+", arguments.run):
            raise ReportError(f"run '{arguments.run}' is not named like R08")
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise ReportError(f"commit '{arguments.commit}' is not a commit hash")
        runs = {name: summarize(name, *getattr(arguments, name)) for name in RUNS}
        workload = runs["workload"]
        for name, run in runs.items():
            if sorted(run["levels"]) != sorted(workload["levels"]) or \
                    {cell: entry["count"] for cell, entry in run["macros"].items()} != \
                    {cell: entry["count"] for cell, entry in workload["macros"].items()}:
                raise ReportError(f"{name}: the listing does not hold the same levels and macros as the workload's")
            if run["header"]["liberty"] != workload["header"]["liberty"] or \
                    run["header"]["clocks"] != workload["header"]["clocks"]:
                raise ReportError(f"{name}: another set of libraries or clocks than the workload's")
        check_clocks(workload["header"]["clocks"], arguments.design)
        corner = conditions(workload["header"]["liberty"], sorted(workload["macros"]))
        adders = signoff_macro_power(arguments.signoff)
        text = render(runs, arguments, corner, adders, parasitics(*arguments.parasitics))
        check_rst(text, arguments.output)
    except ReportError as error:
        print(f"power report: FAIL {error}")
        return 1

    Path(arguments.output).write_text(text)
    for name, run in runs.items():
        cells = run["groups"]["Total"] - run["groups"]["Macro"]
        print(f"  {RUNS[name][0]:<16} cells {1e3 * cells:8.3f} mW  total {1e3 * run['groups']['Total']:8.3f} mW  "
              f"pins annotated {100 * run['pins']['pins_annotated'] / run['pins']['pins']:.2f}%")
    print(f"power report: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
