#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)

# The stall's condition registers, found by their unit and register name whatever suffix synthesis
# gives them.
CONDITIONS = {
    "STALL_HW_Q": r"u_dose_buffer[/.]hw_q",
    "STALL_STARVE_Q": r"u_feeder[/.]starve_q",
    "STALL_PAUSE_Q": r"u_regs[/.]pause_q",
}


def instances(text, module):
    for match in MODULE.finditer(text):
        if match.group(1) == module:
            return [(cell, name, pins) for cell, name, pins in INSTANCE.findall(match.group(2))]
    sys.exit(f"no module {module}")


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of dmod_top")
    parser.add_argument("--tile", required=True, help="netlist of dmod_tile")
    parser.add_argument("--gate-cell", default="ICG", help="name stem of the kit's clock gate cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = instances(Path(args.top).read_text(), "dmod_top")
    tile = instances(Path(args.tile).read_text(), "dmod_tile")
    lines = []

    # CONDITION REGISTERS
    for macro, pattern in CONDITIONS.items():
        found = [(cell, name, pins) for cell, name, pins in top
                 if re.search(rf"(^\\?|/|\.){pattern}(\$|_reg\b|\s*$)", name.rstrip())]
        if len(found) != 1:
            sys.exit(f"{len(found)} flops match {pattern} in {args.top}, expected one")
        cell, name, pins = found[0]
        if re.search(r"\.QN\s*\(", pins):
            lines.append(f"`define {macro} (!dut.{reference(name)}.QN)")
        elif re.search(r"\.Q\s*\(", pins):
            lines.append(f"`define {macro} (dut.{reference(name)}.Q)")
        else:
            sys.exit(f"{name} ({cell}) has no Q or QN pin")
        print(f"condition register {macro}: {name} ({cell})")

    # CLOCK GATES
    clock_gate = re.compile(rf"^{re.escape(args.gate_cell)}\w*_ASAP7_75t_\w+$")
    top_gates = [cell for cell, _, _ in top if clock_gate.match(cell)]
    tile_gates = [cell for cell, _, _ in tile if clock_gate.match(cell)]
    tiles = sum(1 for cell, _, _ in top if cell == "dmod_tile")
    if not top_gates or not tile_gates or tiles == 0:
        sys.exit(f"clock gates: {len(top_gates)} in the top, {len(tile_gates)} in the tile, {tiles} tiles")
    total = len(top_gates) + tiles * len(tile_gates)
    lines.append(f"`define STALL_GATES {total}")
    lines.append(f"`define STALL_TILE_GATES {len(tile_gates)}")
    for cell in sorted(set(top_gates + tile_gates)):
        lines.append(f"bind {cell} dmod_stall_probe u_stall_probe (.clk(CLK), .gclk(GCLK));")
    print(f"clock gates: {len(top_gates)} in the top and {len(tile_gates)} in each of {tiles} tiles, {total} in all")

    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
