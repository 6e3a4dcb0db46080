#!/usr/bin/env python3
"""Add each input's on-chip variation margin to the setup and hold arcs of a timing model."""

import argparse
import re
import sys

SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def read_margins(path):
    margins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"model_margins: {path}:{number}: expected port, setup and hold")
        margins[fields[0]] = (float(fields[1]), float(fields[2]))
    return margins


def shift_values(block, shift):
    """every number inside the values(...) of a constraint table, moved by shift"""
    def move(match):
        inside = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) + shift:.6g}", match.group(2))
        return match.group(1) + inside + match.group(3)
    return re.sub(r"(values\s*\()(.*?)(\)\s*;)", move, block, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("margins")
    args = parser.parse_args()

    text = open(args.liberty).read()
    unit = re.search(r'time_unit\s*:\s*"?([0-9a-z]+)"?\s*;', text)
    if not unit or unit.group(1) not in TIME_UNITS_PS:
        sys.exit(f"model_margins: no known time_unit in {args.liberty}")
    scale = TIME_UNITS_PS[unit.group(1)]
    margins = read_margins(args.margins)

    # Each timing group is cut out by its braces and names its pin above it.
    pieces = []
    position = 0
    pin = None
    changed = 0
    seen = set()
    for match in re.finditer(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)|timing\s*\(\s*\)\s*\{', text):
        if match.group(1):
            pin = match.group(1)
            continue
        depth = 0
        end = match.end() - 1
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        group = text[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind or pin not in margins:
            continue
        if kind.group(1) in SETUP_TYPES:
            shift = margins[pin][0]
        elif kind.group(1) in HOLD_TYPES:
            shift = margins[pin][1]
        else:
            continue
        pieces.append(text[position:match.start()])
        pieces.append(shift_values(group, shift / scale))
        position = end
        changed += 1
        seen.add(pin)
    pieces.append(text[position:])

    missing = sorted(name for name, (setup, hold) in margins.items() if name not in seen and (setup or hold))
    if missing:
        sys.exit(f"model_margins: {len(missing)} inputs with a margin have no check arc: {missing[:8]}")
    with open(args.liberty, "w") as out:
        out.write("".join(pieces))
    print(f"model_margins: {changed} check arcs of {len(seen)} inputs moved by their margins in {args.liberty}")


if __name__ == "__main__":
    main()
