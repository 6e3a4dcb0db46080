#!/usr/bin/env python3
"""Write the input manifest of one flow stage, and touch it only when it changes.

The manifest lists the value of every ORFS variable that the stage reads (as
variables.yaml of the flow tells), the project's own DQ_ variables after
synthesis, and a hash
of every file that those values name. Make reruns a stage when its manifest is
newer than the stage's result, so a stage reruns on content, never on dates.
"""

import argparse
import fnmatch
import hashlib
import os
import pathlib
import subprocess
import sys

import yaml

# read by the stage but missing from variables.yaml
EXTRA = {
    "synth": ["ABC_CLOCK_PERIOD_IN_PS", "VERILOG_FILES", "SYNTH_HDL_FRONTEND"],
    "floorplan": ["SDC_FILE", "CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES"],
    "place": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES"],
    "cts": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PRE_CTS_TCL", "POST_CTS_TCL"],
    "grt": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"],
    "route": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"],
    "eco": ["CORNERS", "TYPICAL_LIB_FILES", "ECO_LEAF_SPAN", "ECO_LEAF_WIRE"],
    "eco_timing": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "ECO_HOLD_MARGIN", "ECO_SETUP_MARGIN", "ECO_MAX_SLEW",
                   "ECO_HOLD_BUFFER", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "FILL_CELLS", "RCX_RULES"],
    "eco_power": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "ECO_HOLD_MARGIN", "ECO_POWER_MARGIN",
                  "ECO_POWER_GUARDS", "ECO_MAX_SLEW"],
    "final": ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PRE_FINAL_REPORT_TCL", "ADDITIONAL_GDS",
              "GDS_FILES", "GDS_ALLOW_EMPTY"],
}
# vary between runs without changing the result
IGNORED = {"NUM_CORES", "WORK_HOME", "FLOW_HOME", "OPENROAD_EXE", "YOSYS_EXE", "OPENSTA_EXE"}


def file_hash(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def portable(text, prefixes):
    for prefix, name in prefixes:
        text = text.replace(prefix + "/", name)
    return text


def print_variables(command, names):
    targets = [f"print-{name}" for name in names]
    result = subprocess.run(command + targets, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"stamp: {' '.join(command[:3])} ... failed:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names or name == ".VARIABLES":
            values[name] = value.strip()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, choices=sorted(EXTRA))
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--input", nargs="*", default=[], help="further files of the stage")
    parser.add_argument("--skip", nargs="*", default=[], help="variables left out, as shell patterns")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- make ... for the level")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    variables = yaml.safe_load(open(os.path.join(flow_home, "scripts", "variables.yaml")))
    names = {
        name for name, entry in variables.items()
        if not entry.get("stages") or args.stage in entry["stages"] or "All stages" in entry["stages"]
    }
    names |= set(EXTRA[args.stage])
    everything = print_variables(command, [".VARIABLES"])[".VARIABLES"].split()
    if args.stage != "synth":
        names |= {name for name in everything if name.startswith("DQ_")}
    names -= IGNORED
    names = {name for name in names if not any(fnmatch.fnmatchcase(name, skip) for skip in args.skip)}

    # Paths are written relative to the checkout, and to the flow and the kits by
    # their variables, so that a build folder reads alike in any checkout.
    prefixes = [(os.getcwd(), ""), (os.path.realpath(os.getcwd()), ""), (os.path.realpath("build"), "build/")]
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if os.environ.get(variable):
            prefixes.append((os.environ[variable].rstrip("/"), f"${variable}/"))
    prefixes.append((flow_home.rstrip("/"), "$FLOW_HOME/"))

    values = print_variables(command, sorted(names))
    lines = [f"stage {args.stage}"]
    files = set(args.input)
    for name in sorted(values):
        lines.append(f"{name}={portable(values[name], prefixes)}")
        for word in values[name].split():
            if os.path.isfile(word):
                files.add(word)
    for path in sorted(files):
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{file_hash(path)}  {portable(path, prefixes)}")
    manifest = "\n".join(lines) + "\n"

    if not args.output.exists() or args.output.read_text() != manifest:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(manifest)
        print(f"stamp: {args.output} changed")


if __name__ == "__main__":
    main()
