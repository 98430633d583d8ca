#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
VALUE = r"(-?\d+\.\d)"
COUNT = r"(\d+)"
FORMATS = {
    "unannotated_drivers": COUNT,
    "setup_wns_ps": VALUE,
    "setup_tns_ps": VALUE,
    "hold_wns_ps": VALUE,
    "hold_tns_ps": VALUE,
    "tile_hold_wns_ps": VALUE,
    "arrival_tile_ps": VALUE + " " + VALUE,
    "arrival_tap_ps": VALUE + " " + VALUE,
    "arrival_top_ps": VALUE + " " + VALUE,
    "registers": COUNT,
    "skew_ps": VALUE,
}


class Unreadable(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    figures = {}
    for number, line in enumerate(text.splitlines(), 1):
        name, _, values = line.partition(" ")
        found = re.fullmatch(FORMATS[name], values) if name in FORMATS else None
        if not found:
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        if name in figures:
            raise Unreadable(f"{path}:{number}: {name} given twice")
        figures[name] = found.group(1)
    missing = [name for name in FORMATS if name not in figures]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="holds flat_figures_slow.rpt and flat_figures_fast.rpt")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    try:
        reports = {label: read_figures(arguments.folder / f"flat_figures_{corner}.rpt")
                   for corner, label in CORNERS.items()}
    except Unreadable as error:
        print(f"FLAT TIMING ERROR: {error}")
        return 2

    # LIMITS
    # The reports round to 0.1 ps, so a slack written as -0.0 lies below 0 and is a miss.
    misses = []
    for label, figures in reports.items():
        for name in ("setup_wns_ps", "hold_wns_ps"):
            if figures[name].startswith("-"):
                misses.append(f"MISS {name} {figures[name]} at {label} is below 0")
        if float(figures["skew_ps"]) > arguments.skew_limit:
            misses.append(f"MISS skew_ps {figures['skew_ps']} at {label} is above {arguments.skew_limit:g}")

    # VERDICT
    def both(name, sign):
        return " / ".join(f"{float(reports[label][name]):{sign}.1f}" for label in CORNERS.values())

    for miss in misses:
        print(miss)
    print(f"FLAT TIMING {'FAIL' if misses else 'PASS'}: setup {both('setup_wns_ps', '+')} ps, "
          f"hold {both('hold_wns_ps', '+')} ps, skew {both('skew_ps', '')} ps at SS / FF, "
          f"skew limit {arguments.skew_limit:g} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
