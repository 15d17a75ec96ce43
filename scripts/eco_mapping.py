#!/usr/bin/env python3
"""Mapping table of release 1.4's ECO: each spare used, its function and reach, and the slack at SS of the
path that it joins, before the change and as the plan's reach table estimates it after."""
import argparse
import csv
from collections import defaultdict

# The plan's reach table at SS with 5% OCV: about 31 ps for each gate in series and 2.2 ps for each um of
# reach, for the outgoing and the return leg together
GATE_PS = 31.0
WIRE_PS_PER_UM = 2.2

# The endpoint whose slack each role's path takes before the change, and the gates in series on it
PATHS = {
    "select": ("enable", 2),
    "load": ("enable", 1),
    "write": ("enable", 3),
    "hold_flop": ("enable", 0),
    "count": ("count", 1),
    "hold": ("count", 2),
    "mask": ("read", 2),
    "read": ("read", 1),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changes", required=True)
    parser.add_argument("--slack", required=True, help="slack of the reached register pins before the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    worst = defaultdict(lambda: float("inf"))
    worst_hold = defaultdict(lambda: float("inf"))
    with open(args.slack) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["setup_ps"] == "none":
                continue
            key = (row["lane"], row["role"])
            worst[key] = min(worst[key], float(row["setup_ps"]))
            worst_hold[key] = min(worst_hold[key], float(row["hold_ps"]))
    rows = []
    with open(args.changes) as handle:
        for row in csv.DictReader(handle):
            endpoint, gates = PATHS[row["role"]]
            before = worst[(row["lane"], endpoint)]
            if before == float("inf"):
                raise SystemExit(f"eco mapping: no slack for lane {row['lane']} {endpoint}")
            cost = gates * GATE_PS + WIRE_PS_PER_UM * float(row["reach_um"])
            rows.append([row["lane"], row["spare"].split(".")[-1], row["cluster"], row["function"],
                         row["reach_um"], endpoint, f"{before:.0f}", f"{before - cost:.0f}",
                         f"{worst_hold[(row['lane'], endpoint)]:.0f}"])
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["Lane", "Spare", "Cluster", "Function", "Reach, um", "Path to", "Setup before, ps",
                         "Setup estimate after, ps", "Hold before, ps"])
        writer.writerows(rows)
    low = min(rows, key=lambda r: float(r[7]))
    print(f"eco mapping: {len(rows)} spares, lowest estimate {low[7]} ps ({low[1]}, lane {low[0]})")


if __name__ == "__main__":
    main()
