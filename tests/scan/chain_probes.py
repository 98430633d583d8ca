#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BLOCK_LINK = re.compile(r"^(\S+)/scan_in\[(\d+)\]$")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_table(path):
    rows = []
    for row in Path(path).read_text().splitlines()[1:]:
        chain, position, flop = row.split()
        rows.append((int(chain), int(position), flop))
    return rows


def check_order(path, rows):
    counts = {}
    for chain, position, flop in rows:
        if position != counts.get(chain, 0):
            sys.exit(f"{path}: chain {chain} position {position} out of order at {flop}")
        counts[chain] = position + 1


def scope(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


# A block's chain between its scan_in and scan_out pins stands for the flops of that chain in the
# block's own table, under the block's instance.
def expand(rows, block_rows):
    block_chains = {}
    for chain, _, flop in block_rows:
        block_chains.setdefault(chain, []).append(flop)
    flat = []
    positions = {}
    for chain, _, link in rows:
        match = BLOCK_LINK.match(link)
        if match:
            instance, block_chain = match.group(1), int(match.group(2))
            if block_chain not in block_chains:
                sys.exit(f"{link}: the block's table has no chain {block_chain}")
            members = [(f"{instance}.{flop}", [instance, flop]) for flop in block_chains[block_chain]]
        else:
            members = [(link, [link])]
        for label, path in members:
            position = positions.get(chain, 0)
            flat.append((chain, position, label, path))
            positions[chain] = position + 1
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chains.txt of the scan stitching")
    parser.add_argument("--block-chains", help="chains.txt of the block whose scan pins the chains pass")
    parser.add_argument("--table", help="the chains with every block chain expanded, for the bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_table(args.chains)
    if args.block_chains:
        block_rows = read_table(args.block_chains)
        check_order(args.chains, rows)
        check_order(args.block_chains, block_rows)
        flat = expand(rows, block_rows)
    else:
        flat = [(chain, position, flop, [flop]) for chain, position, flop in rows]

    if args.table:
        table = ["chain position flop"] + [f"{chain} {position} {label}" for chain, position, label, _ in flat]
        Path(args.table).write_text("\n".join(table) + "\n")

    lines = ["task automatic read_flops();"]
    for chain, position, _, path in flat:
        # Escaped names end at the space before the dot.
        instances = "".join(scope(part) + "." for part in path[:-1])
        lines.append(f"  flop_value[{chain}][{position}] = dut.{instances}\\{path[-1]} .QN;")
    lines.append("endtask")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
