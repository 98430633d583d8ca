#!/usr/bin/env python3
"""Tables of the top's cells and cell area by unit, by the stage that added them and, for hold cells,
by the class of path that they repair, from the cell lists that scripts/area_cells.tcl writes of each
stage's database."""
import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = [
    ("synthesis", "scan"),
    ("placement repair", "place"),
    ("scan stitching", "scan_stitch"),
    ("clock tree and its repair", "cts"),
    ("global-route repair", "global_route"),
    ("detailed route", "detail_route"),
    ("ECO", "eco"),
]
KINDS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("slew and capacitance", re.compile(r"^load_slew\d+$")),
    ("wire length", re.compile(r"^max_length\d+$")),
    ("setup rebuffer", re.compile(r"^(rebuffer|split)\d+$")),
    ("setup remap", re.compile(r"^remap\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock|cts)")),
    ("scan enable", re.compile(r"^scan_en_")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
]


def read_cells(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        name, master, area, unit, hold_class = fields
        cells[name] = (master, float(area), unit, hold_class)
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "logic"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of STAGE.tsv cell lists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="this build", help="the run that built the databases")
    arguments = parser.parse_args()

    folder = Path(arguments.cells)
    lists = {stage: read_cells(folder / f"{stage}.tsv") for _, stage in STAGES}
    final = lists["eco"]
    parts = [f"Written by make area-record (scripts/area_record.py) from the databases of {arguments.run}.\n"]

    # BY UNIT
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (master, area, unit, _) in final.items():
        units[unit][0] += 1
        units[unit][1] += area
        if kind_of(name) == "hold":
            units[unit][2] += 1
            units[unit][3] += area
    total_area = sum(entry[1] for entry in units.values())
    rows = [[unit, count, f"{area:.1f}", f"{100 * area / total_area:.1f}", hold, f"{hold_area:.1f}"]
            for unit, (count, area, hold, hold_area) in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["total", len(final), f"{total_area:.1f}", "100.0",
                 sum(entry[2] for entry in units.values()), f"{sum(entry[3] for entry in units.values()):.1f}"])
    parts.append(table("Routed cells by unit", ["unit", "cells", "area um2", "share %", "hold cells", "hold um2"], rows))

    # BY STAGE
    rows = []
    previous = None
    for title, stage in STAGES:
        cells = lists[stage]
        if previous is None:
            rows.append([title, len(cells), f"{sum(entry[1] for entry in cells.values()):.1f}", "", "", "", ""])
        else:
            added = [name for name in cells if name not in previous]
            removed = [name for name in previous if name not in cells]
            resized = [name for name in cells if name in previous and cells[name][0] != previous[name][0]]
            added_area = sum(cells[name][1] for name in added)
            removed_area = sum(previous[name][1] for name in removed)
            resized_area = sum(cells[name][1] - previous[name][1] for name in resized)
            rows.append([title, len(cells), f"{sum(entry[1] for entry in cells.values()):.1f}", len(added),
                         f"{added_area - removed_area:+.1f}", len(resized), f"{resized_area:+.1f}"])
        previous = cells
    parts.append(table("Cells by stage (a stage's count and area after it)",
                       ["stage", "cells", "area um2", "added", "added less removed um2", "resized", "resized um2"], rows))

    # BY KIND AND STAGE
    kinds = collections.defaultdict(lambda: collections.Counter())
    kind_area = collections.defaultdict(float)
    first_stage = {}
    for title, stage in STAGES:
        for name in lists[stage]:
            first_stage.setdefault(name, title)
    for name, (master, area, _, _) in final.items():
        kinds[kind_of(name)][first_stage[name]] += 1
        kind_area[kind_of(name)] += area
    rows = [[kind, sum(counter.values()), f"{kind_area[kind]:.1f}",
             ", ".join(f"{stage} {count}" for stage, count in counter.most_common())]
            for kind, counter in sorted(kinds.items(), key=lambda item: -kind_area[item[0]])]
    parts.append(table("Routed cells by kind and the stage that added them",
                       ["kind", "cells", "area um2", "added at"], rows))

    # HOLD BY CLASS
    classes = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (master, area, _, hold_class) in final.items():
        if kind_of(name) == "hold":
            if not hold_class:
                sys.exit(f"hold cell {name} has no class")
            classes[hold_class][0] += 1
            classes[hold_class][1] += area
            classes[hold_class][2][master] += 1
    rows = [[hold_class, count, f"{area:.1f}", ", ".join(f"{master} {number}" for master, number in masters.most_common(3))]
            for hold_class, (count, area, masters) in sorted(classes.items(), key=lambda item: -item[1][1])]
    parts.append(table("Hold cells by the class of path", ["class", "cells", "area um2", "masters"], rows))

    # SIZES OF REPAIR
    masters = collections.defaultdict(collections.Counter)
    for name, (master, area, _, _) in final.items():
        kind = kind_of(name)
        if kind != "logic":
            masters[kind][master] += 1
    rows = [[kind, ", ".join(f"{master} {count}" for master, count in counter.most_common(4))]
            for kind, counter in masters.items()]
    synthesis = lists["scan"]
    grown = collections.Counter()
    for name, (master, area, _, _) in final.items():
        if name in synthesis and synthesis[name][0] != master:
            grown["larger" if area > synthesis[name][1] else "smaller or equal"] += 1
    rows.append(["resized logic", ", ".join(f"{key} {count}" for key, count in grown.items())])
    parts.append(table("Sizes that the repairs chose", ["kind", "masters or resizes"], rows))

    Path(arguments.out).write_text("\n".join(parts))
    print("\n".join(parts))


if __name__ == "__main__":
    main()
