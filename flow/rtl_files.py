#!/usr/bin/env python3
"""Print the RTL files that a top module needs, packages first."""

import argparse
import pathlib
import re
import sys

DEFINITION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+)?(\w+)", re.M)
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    definitions = {}
    kinds = {}
    words = {}
    for folder in args.folders:
        for path in sorted(folder.glob("*.sv")) + sorted(folder.glob("*.v")):
            text = COMMENT.sub(" ", path.read_text())
            words[path] = set(IDENTIFIER.findall(text))
            for kind, name in DEFINITION.findall(text):
                definitions.setdefault(name, path)
                kinds[path] = "package" if kind == "package" else kinds.get(path, "module")

    if args.top not in definitions:
        sys.exit(f"rtl_files: no file defines {args.top}")

    # a file is needed when a needed file names something it defines
    needed = {definitions[args.top]}
    pending = [definitions[args.top]]
    while pending:
        path = pending.pop()
        for word in words[path]:
            source = definitions.get(word)
            if source and source not in needed:
                needed.add(source)
                pending.append(source)

    ordered = sorted(needed, key=lambda p: (kinds[p] != "package", str(p)))
    print(" ".join(str(p) for p in ordered))


if __name__ == "__main__":
    main()
