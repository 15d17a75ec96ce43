#!/usr/bin/env python3
"""Registers and outputs whose next state or value differs between two synthesized netlists of the top, by
simulation of both on the same register values."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import evaluate, is_sequential, read_functions, read_netlist, read_outputs  # noqa: E402
from spare_eco import register_values, simulate  # noqa: E402

WIDTH = 4096

BLOCKS = {"rxdsp_tile"}
LANE = re.compile(r"^lane\[\d+\]\.")


def endpoints(netlist, vectors):
    """Simulated value of every register input and output port, by name."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if is_sequential(master, BLOCKS) and master not in BLOCKS:
            for pin in ("D", "SI", "SE"):
                if pin in pins and pin == "D":
                    result[f"{name}/{pin}"] = vectors.get(pins[pin])
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[port] = vectors.get(port)
    return result


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    outputs = read_outputs(args.lef)
    functions = read_functions(args.liberty)
    before = read_netlist(args.before, outputs)
    after = read_netlist(args.after, outputs)
    _, _, order_before = evaluate(before, BLOCKS, functions, 64)
    _, _, order_after = evaluate(after, BLOCKS, functions, 64)
    registers = register_values(after, WIDTH, 14)
    old = endpoints(before, simulate(before, order_before, functions, registers, WIDTH))
    new = endpoints(after, simulate(after, order_after, functions, registers, WIDTH))
    lines = []
    for name in sorted(set(old) | set(new)):
        if name not in old:
            lines.append(f"new\t{name}")
        elif name not in new:
            lines.append(f"gone\t{name}")
        elif old[name] != new[name]:
            lines.append(f"changed\t{name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    summary = Counter((kind, LANE.sub("lane[*].", re.sub(r"\[\d+\]", "[*]", name.split("$")[0])))
                      for kind, name in (line.split("\t") for line in lines))
    for (kind, name), count in sorted(summary.items()):
        print(f"{kind:8} {count:4}  {name}")


if __name__ == "__main__":
    main()
