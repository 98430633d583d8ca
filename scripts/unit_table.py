#!/usr/bin/env python3
"""Cells, registers and cell area of each module from a by-module cell usage report of synthesis."""
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+(\d+\.\d+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True, help="the module whose figures hold those of all others")
    arguments = parser.parse_args()

    modules = {}
    module = None
    for number, line in enumerate(Path(arguments.cells).read_text().splitlines(), 1):
        found = MODULE.match(line)
        if found:
            module = found.group(1)
            modules[module] = {"cells": None, "area": None, "registers": 0}
            continue
        if module is None:
            continue
        found = CELLS.match(line)
        if found:
            modules[module]["cells"] = int(found.group(1))
            modules[module]["area"] = float(found.group(2))
            continue
        found = CELL.match(line)
        if found and re.match(r"(DFF|SDF)", found.group(3)):
            modules[module]["registers"] += int(found.group(1))
    if not modules:
        sys.exit(f"{arguments.cells}: no module")
    for name, entry in modules.items():
        if entry["cells"] is None:
            sys.exit(f"{arguments.cells}: module {name} has no cell count")

    if arguments.top not in modules:
        sys.exit(f"{arguments.cells}: no module {arguments.top}")
    top = modules.pop(arguments.top)
    own = {key: top[key] - sum(entry[key] for entry in modules.values()) for key in ("cells", "registers", "area")}
    if own["cells"] < 0 or own["registers"] < 0:
        sys.exit(f"{arguments.cells}: the modules hold more than {arguments.top}")
    modules[f"{arguments.top} (own)"] = own
    lines = ["module  cells  registers  area_um2"]
    for name, entry in sorted(modules.items(), key=lambda item: -item[1]["area"]):
        lines.append(f"{name}  {entry['cells']}  {entry['registers']}  {entry['area']:.1f}")
    lines.append(f"total  {top['cells']}  {top['registers']}  {top['area']:.1f}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
