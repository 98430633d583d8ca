#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*\(", re.MULTILINE)
BARE_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*;", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)

# Clock to output of the flops, in ns. The clock tree and the clock gates have no delay in the
# simulation, so a flop behind more buffers would otherwise take its neighbour's new value.
FLOP_DELAY_NS = 0.010


def kit_ports(model_dir):
    ports = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in MODULE.finditer(path.read_text()):
            directions = {}
            for direction in DIRECTION.finditer(match.group(3)):
                for name in direction.group(2).split(","):
                    directions[name.strip()] = direction.group(1)
            order = [name.strip() for name in match.group(2).split(",") if name.strip()]
            ports[match.group(1)] = [(name, directions[name]) for name in order]
    return ports


# The kit models RVT cells only. An _L or _SL cell wraps the RVT model of the same function.
def wrapper(base, vt, ports):
    name = f"{base}_ASAP7_75t_{vt}"
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    flop = base.startswith(("SDF", "DFF"))
    if flop:
        outputs = [port for port, direction in ports if direction == "output"]
        for port in outputs:
            lines.append(f"  wire {port}_cell;")
        lines.append(f"  assign #{FLOP_DELAY_NS} {outputs[0]} = {outputs[0]}_cell;")
        for port in outputs[1:]:
            lines.append(f"  assign #{FLOP_DELAY_NS} {port} = {port}_cell;")
    connections = []
    for port, direction in ports:
        net = f"{port}_cell" if flop and direction == "output" else port
        connections.append(f".{port}({net})")
    lines.append(f"  {base}_ASAP7_75t_R rvt ({', '.join(connections)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlist:
        text = Path(netlist).read_text()
        used |= {match.groups() for match in CELL.finditer(text)}
        used |= {match.groups() for match in BARE_CELL.finditer(text)}
    ports = kit_ports(args.models)

    # Fill and tap cells have no RVT model with ports, so they become empty modules.
    missing = []
    modules = ["`timescale 1ns/1ps\n"]
    for base, vt in sorted(used):
        if base.startswith(("FILLER", "TAPCELL", "DECAP")):
            modules.append(wrapper(base, vt, []))
        elif base in ports:
            modules.append(wrapper(base, vt, ports[base]))
        else:
            missing.append(f"{base}_ASAP7_75t_{vt}")
    if missing:
        sys.exit("no RVT model for " + " ".join(missing))

    Path(args.out).write_text("\n".join(modules))
    print(f"{len(modules) - 1} cell models written to {args.out}")


if __name__ == "__main__":
    main()
