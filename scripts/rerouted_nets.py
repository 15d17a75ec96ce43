#!/usr/bin/env python3
"""Hold a metal fix's routed DEF to its stage's list of touched nets. A net whose connections differ from the
start DEF must be on the list. A net off the list whose wires alone differ was moved by the detailed router
to make room, and is listed apart."""
import argparse
import re
import sys
from pathlib import Path


def read_nets(path):
    """Net name to (connections, wiring) from the NETS section."""
    text = Path(path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"rerouted nets: no NETS section in {path}")
    nets = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        head, _, wiring = entry.partition("+ ROUTED")
        words = head.split()
        name = words[1].replace("\\", "")
        connections = " ".join(sorted(re.findall(r"\( [^)]* \)", head)))
        nets[name] = (connections, wiring)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--fixed", required=True, help="DEF after the fix")
    parser.add_argument("--touched", required=True, help="the stage's list of touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    touched = {line.strip().replace("\\", "") for line in Path(args.touched).read_text().splitlines() if line.strip()}
    start = read_nets(args.start)
    fixed = read_nets(args.fixed)
    changed = sorted(name for name in set(start) | set(fixed) if start.get(name) != fixed.get(name))
    rewired = [name for name in changed if name not in touched and
               (name not in start or name not in fixed or start[name][0] != fixed[name][0])]
    moved = [name for name in changed if name not in touched and name not in rewired]
    unchanged = sorted(touched - set(changed))
    lines = [f"Signal nets of {args.fixed} against {args.start}",
             f"{len(touched)} nets on the stage's list, {len(changed)} nets changed, "
             f"{len(unchanged)} listed nets unchanged",
             f"{len(moved)} nets off the list with new wires and the same connections, moved by the router:"]
    lines += [f"  {name}" for name in moved]
    lines += [f"FAULT  {name}: connections changed but not on the list" for name in rewired]
    failed = bool(rewired) or not changed
    lines.append("REROUTED NETS FAIL" if failed else "REROUTED NETS PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
