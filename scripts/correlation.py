#!/usr/bin/env python3
"""Compare every endpoint's slack under the layout's extraction with its slack under the sign-off
extraction of the same routed database, and derive the hold margin of the layout's repair."""
import argparse
import math
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(min_delay/hold|max_delay/setup) group .+$")


def read_slacks(path):
    """Endpoint slacks (ps) of a report_checks -format end report; every line must parse."""
    slacks = {}
    groups = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or set(line) <= {"-"} or line.startswith(("Endpoint", "Required", "  ")) \
                or line.lstrip().startswith("Delay"):
            continue
        if GROUP.match(line):
            groups += 1
            continue
        found = ENDPOINT.match(line)
        if not found:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        name, slack = found.group(1), float(found.group(4))
        slacks[name] = min(slack, slacks.get(name, math.inf))
    if not groups or not slacks:
        sys.exit(f"{path}: no endpoint table")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:LAYOUT_REPORT:SIGNOFF_REPORT, once a corner")
    parser.add_argument("--window", type=float, default=50.0,
                        help="endpoints whose sign-off slack lies below this, in ps")
    parser.add_argument("--margin", type=float,
                        help="the layout's margin in ps; the run fails where the difference exceeds it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    optimism = []
    for item in arguments.corner:
        corner, layout_path, signoff_path = item.split(":")
        layout = read_slacks(layout_path)
        signoff = read_slacks(signoff_path)
        missing = set(signoff) ^ set(layout)
        if len(missing) > 0.01 * len(signoff):
            sys.exit(f"{corner}: {len(missing)} endpoints in only one of the two reports")
        near = [name for name in signoff if name in layout and signoff[name] < arguments.window]
        if not near:
            sys.exit(f"{corner}: no endpoint below {arguments.window} ps")
        differences = [layout[name] - signoff[name] for name in near]
        worst = max(near, key=lambda name: layout[name] - signoff[name])
        rows.append((corner, len(signoff), len(near), min(signoff.values()), min(layout.values()),
                     sum(differences) / len(differences), percentile(differences, 0.99),
                     max(differences), worst))
        optimism.append(max(differences))

    margin = math.ceil(max(0.0, max(optimism)))
    with open(arguments.out, "w") as out:
        out.write("corner endpoints near wns_signoff_ps wns_layout_ps mean_diff_ps p99_diff_ps "
                  "max_diff_ps worst_endpoint\n")
        for row in rows:
            out.write("{} {} {} {:.2f} {:.2f} {:.2f} {:.2f} {:.2f} {}\n".format(*row))
        out.write(f"layout_optimism_ps {max(optimism):.2f}\n")
        out.write(f"derived_margin_ps {margin}\n")
    print(Path(arguments.out).read_text(), end="")
    if arguments.margin is not None and max(optimism) > arguments.margin:
        sys.exit(f"the layout's extraction is up to {max(optimism):.2f} ps more optimistic than sign-off's, "
                 f"beyond its margin of {arguments.margin:g} ps")


if __name__ == "__main__":
    main()
