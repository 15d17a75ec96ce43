#!/usr/bin/env python3
"""Metal-only ECO of release 1.4: PRBS_CTRL's HOLD in every lane mapped onto release 1.3's spare cells, and the
revision byte's bit 0 moved onto its tie-high, written as a change list and as Tcl for the routed top."""
import argparse
import csv
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import evaluate, function_of, is_sequential, read_functions, read_netlist, read_outputs  # noqa: E402

LANES = 16
WIDTH = 4096
BLOCKS = {"rxdsp_tile"}
REGION_LANE = 0
OFFSET_PRBS_CTRL = 1

# The gates of a lane's change: the spare kind that each takes, its function and the signal it drives
GATES = {
    "select": ("aoi22", "write ? wdata[3] : HOLD, from write, ~wdata[3], ~write and ~HOLD"),
    "load": ("oa21", "HOLD's next state, the select while not in reset"),
    "hold": ("inv", "HOLD, where a gate needs it true"),
    "write": ("inv", "the write strobe, where the lane has only its complement"),
    "count": ("ao22", "the checkers' count enable gated by HOLD"),
    "mask": ("nor2", "address is PRBS_CTRL and HOLD"),
    "read": ("ao21", "read data bit 3 with HOLD for a PRBS_CTRL access"),
}


# PLACEMENT

def read_placement(def_path):
    places = {}
    units = 1000
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise SystemExit(f"spare eco: no placed components in {def_path}")
    return places


# SIMULATION
# Every register output gets a pattern of its own. The bus stage's request registers of each lane are biased
# towards an access of that lane's PRBS_CTRL, so that the decodes take both values often enough.

def register_values(netlist, width, seed):
    generator = random.Random(seed)
    values = {}
    lane_of = re.compile(r"^lane\[(\d+)\]\.u_lane\.u_bus_stage\.request\[(\d+)\]\$")
    requests = defaultdict(dict)
    for name, (master, _) in netlist.instances.items():
        match = lane_of.match(name)
        if match:
            requests[int(match.group(1))][int(match.group(2))] = name
    for name, (master, _) in netlist.instances.items():
        if is_sequential(master, BLOCKS):
            values[name] = generator.getrandbits(width)
    mask = (1 << width) - 1

    # Each lane's checkers full half the time, so that the count enables are often high
    fill_of = re.compile(r"^lane\[(\d+)\]\.u_lane\.fill\[(\d+)\]\$")
    full = defaultdict(lambda: generator.getrandbits(width))
    for name in list(values):
        match = fill_of.match(name)
        if match:
            lane, bit = int(match.group(1)), int(match.group(2))
            wanted = mask if bit == 5 else 0
            values[name] = (values[name] & ~full[lane] & mask) | (wanted & full[lane])
    for lane, bits in requests.items():
        biased = [generator.random() < 0.8 for _ in range(width)]
        address_one = [generator.random() < 0.6 for _ in range(width)]
        for bit, name in bits.items():
            value = values[name]
            forced = 0
            forced_value = 0
            for pattern in range(width):
                wanted = None
                if 16 <= bit <= 19 and biased[pattern]:
                    wanted = (lane >> (bit - 16)) & 1
                elif bit in (14, 15) and biased[pattern]:
                    wanted = (REGION_LANE >> (bit - 14)) & 1
                elif 8 <= bit <= 13 and address_one[pattern]:
                    wanted = (OFFSET_PRBS_CTRL >> (bit - 8)) & 1
                if wanted is not None:
                    forced |= 1 << pattern
                    forced_value |= wanted << pattern
            values[name] = (value & ~forced & mask) | forced_value
    return values


def simulate(netlist, order, functions, registers, width, overrides=None):
    mask = (1 << width) - 1
    vectors = {}
    for net in order:
        if overrides and net in overrides:
            vectors[net] = overrides[net]
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            vectors[net] = random.Random(net).getrandbits(width)
            continue
        inst, pin = driver
        master, pins = netlist.instances[inst]
        if is_sequential(master, BLOCKS):
            if inst in registers:
                # Flops hold the RTL's value and give its complement on QN
                vectors[net] = registers[inst] ^ mask if pin == "QN" else registers[inst]
            else:
                vectors[net] = random.Random(f"{inst}/{pin}").getrandbits(width)
            continue
        inputs = {p: vectors[n] for p, n in pins.items() if netlist.driver.get(n) != (inst, p)}
        vectors[net] = functions[(master, pin)][0](inputs, mask)
    return vectors


# LANE SIGNALS
# The functions that the change reads, from the registers of the lane, in the RTL's terms.

def lane_targets(lane, registers, width):
    mask = (1 << width) - 1
    prefix = f"lane[{lane}].u_lane."

    def register(base):
        for suffix in ("$_DFF_P_", "$_SDFF_PP0_", "$_SDFFE_PP0P_", "$_SDFF_PP1_", "$_DFFE_PP_"):
            if prefix + base + suffix in registers:
                return registers[prefix + base + suffix]
        raise SystemExit(f"spare eco: lane {lane} has no register {base}")

    request = {bit: register(f"u_bus_stage.request[{bit}]") for bit in (2, 3, *range(8, 21))}
    valid = register("u_bus_stage.request_valid")

    def field_equals(low, width_bits, value):
        result = mask
        for bit in range(width_bits):
            result &= request[low + bit] if (value >> bit) & 1 else request[low + bit] ^ mask
        return result

    access = valid & field_equals(16, 4, lane) & field_equals(14, 2, REGION_LANE)
    address_one = field_equals(8, 6, OFFSET_PRBS_CTRL)
    write = access & request[20] & address_one
    not_reset = register("reset_stage") ^ mask
    fill = [register(f"fill[{bit}]") for bit in range(6)]
    fill_full = fill[5] & ~(fill[0] | fill[1] | fill[2] | fill[3] | fill[4]) & mask
    clear = write & request[2]
    counting = not_reset & (clear ^ mask) & register("prbs_enable") & fill_full
    return {
        "access": access,
        "address_one": address_one,
        "write": write,
        "not_reset": not_reset,
        "wdata3": request[3],
        "counting": counting,
    }



def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Lane:
    """One lane's change: spare gates, their connections, and the nets whose loads move."""

    def __init__(self, lane, clusters):
        self.lane = lane
        self.clusters = clusters
        self.used = set()
        self.gates = []          # (role, instance, cluster, {pin: net}, output net)
        self.moves = []          # (old net, new net, [(instance, pin)])
        self.new_nets = []
        self.ties = []           # (instance, pin, net) for pins moved onto a free tie-high

    def take(self, kind, near, places):
        """The free spare of a kind in the lane's cluster nearest the point."""
        best = None
        for cluster, members in self.clusters.items():
            for key, row in sorted(members.items()):
                if not key.startswith(kind + "_") or row["instance"] in self.used:
                    continue
                if kind == "flop" and row["domain"] != "lane_gate":
                    continue
                place = places[row["instance"]]
                score = distance(place, near)
                if best is None or score < best[0]:
                    best = (score, row["instance"], cluster)
        if best is None:
            raise SystemExit(f"spare eco: lane {self.lane} has no free {kind}")
        self.used.add(best[1])
        return best[1], best[2]

    def net(self, role):
        name = f"eco_lane{self.lane}_{role}"
        self.new_nets.append(name)
        return name


def tcl_quote(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of release 1.3's routed top")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of release 1.3's routed top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and tile LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for cell functions")
    parser.add_argument("--spares", required=True, help="spare list of release 1.3's top")
    parser.add_argument("--out", required=True, help="folder for the change list and the Tcl")
    parser.add_argument("--drop-count-root", type=int, action="append", default=[], metavar="LANE",
                        help="leave the lane's first count enable ungated, to see the self-check fail")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    outputs = read_outputs(args.lef)
    netlist = read_netlist(args.netlist, outputs)
    functions = read_functions(args.liberty)
    places = read_placement(args.def_path)
    _, _, order = evaluate(netlist, BLOCKS, functions, 64)
    registers = register_values(netlist, WIDTH, 14)
    vectors = simulate(netlist, order, functions, registers, WIDTH)
    mask = (1 << WIDTH) - 1

    clusters = defaultdict(dict)
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            key = row["instance"].split("spare_" + row["cluster"] + "_")[-1]
            clusters[row["cluster"]][key] = row

    # Nets by value. Clock nets, nets of spare cells and constant nets are left out.
    by_value = defaultdict(list)
    for net, vector in vectors.items():
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or "spare_" in driver[0] or net.startswith("clknet"):
            continue
        if vector in (0, mask):
            continue
        by_value[vector].append(net)

    def net_place(net):
        return places.get(netlist.driver[net][0])

    def nearest(value, near):
        """The net of this value nearest the point, or None."""
        found = [(distance(net_place(net), near), net) for net in by_value.get(value, []) if net_place(net)]
        return min(found)[1] if found else None

    def is_buffer(net, group):
        inst, _ = netlist.driver[net]
        master, pins = netlist.instances[inst]
        return function_of(master) in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4") and pins.get("A") in group

    def qn_net(flop):
        return netlist.instances[flop][1].get("QN")

    lanes = []
    checks = []
    for lane in range(LANES):
        prefix = f"lane[{lane}].u_lane."
        targets = lane_targets(lane, registers, WIDTH)
        work = Lane(lane, {name: members for name, members in clusters.items()
                           if re.fullmatch(f"lane{lane}[we]", name)})
        if len(work.clusters) != 2:
            raise SystemExit(f"spare eco: lane {lane} has {len(work.clusters)} clusters")
        enable = places[f"{prefix}prbs_enable$_SDFFE_PP0P_"]
        response = f"{prefix}u_bus_stage.response_data[3]$_DFF_P_"

        # HOLD and its next state, in the cluster nearest the lane's PRBS_CTRL flops
        flop, flop_cluster = work.take("flop", enable, places)
        near = places[flop]
        hold_n = qn_net(flop)
        if hold_n is None:
            hold_n = work.net("hold_n")
            work.gates.append(("hold_flop", flop, flop_cluster, {}, {"QN": hold_n}))
        work.flop = flop
        write = nearest(targets["write"], near)
        write_n = nearest(targets["write"] ^ mask, near)
        wdata3_n = nearest(targets["wdata3"] ^ mask, near)
        not_reset = nearest(targets["not_reset"], near)
        if write_n is None or wdata3_n is None or not_reset is None:
            raise SystemExit(f"spare eco: lane {lane} lacks a signal of HOLD's next state")
        if write is None:
            inverter, cluster = work.take("inv", near, places)
            write = work.net("write")
            work.gates.append(("write", inverter, cluster, {"A": write_n}, {"Y": write}))
        select, cluster = work.take("aoi22", near, places)
        select_net = work.net("select")
        work.gates.append(("select", select, cluster, {"A1": write, "A2": wdata3_n, "B1": write_n, "B2": hold_n},
                           {"Y": select_net}))
        load, cluster = work.take("oa21", near, places)
        load_net = work.net("load")
        work.gates.append(("load", load, cluster, {"A1": select_net, "B": not_reset}, {"Y": load_net}))
        work.gates.append(("hold_flop", flop, flop_cluster, {"D": load_net}, {}))

        # COUNT ENABLE
        # Every root of the enable's nets (not a buffer of another) is gated, so that no checker counts
        # while HOLD is set. A root that carries the complement is ORed with HOLD.
        group = set(by_value.get(targets["counting"], [])) | set(by_value.get(targets["counting"] ^ mask, []))
        roots = sorted(net for net in group if not is_buffer(net, group))
        hold_true = None
        for index, root in enumerate(roots):
            place = net_place(root)
            gate, cluster = work.take("ao22", place, places)
            gated = work.net(f"count{index}")
            if vectors[root] == targets["counting"]:
                work.gates.append(("count", gate, cluster, {"A1": root, "A2": hold_n}, {"Y": gated}))
            else:
                # Both inputs of each product on one net, so that no constant is needed: a free tie-high
                # that took a net would count as an added cell
                if hold_true is None:
                    inverter, inverter_cluster = work.take("inv", near, places)
                    hold_true = work.net("hold")
                    work.gates.append(("hold", inverter, inverter_cluster, {"A": hold_n}, {"Y": hold_true}))
                work.gates.append(("count", gate, cluster, {"A1": hold_true, "A2": hold_true, "B1": root,
                                                             "B2": root}, {"Y": gated}))
            loads = [(inst, pin) for inst, pin in netlist.loads.get(root, [])]
            work.moves.append((root, gated, loads))

        # READ-BACK
        # Bit 3 of the response register takes HOLD on an access to PRBS_CTRL, where the old read data
        # bit is 0.
        read_place = places[response]
        address_n = nearest(targets["address_one"] ^ mask, read_place)
        access = nearest(targets["access"], read_place)
        if address_n is None or access is None:
            raise SystemExit(f"spare eco: lane {lane} lacks a signal of the read-back")
        gate, cluster = work.take("nor2", read_place, places)
        mask_net = work.net("mask")
        work.gates.append(("mask", gate, cluster, {"A": address_n, "B": hold_n}, {"Y": mask_net}))
        old_data = netlist.instances[response][1]["D"]
        gate, cluster = work.take("ao21", read_place, places)
        read_net = work.net("read")
        work.gates.append(("read", gate, cluster, {"A1": mask_net, "A2": access, "B": old_data}, {"Y": read_net}))
        work.moves.append((old_data, read_net, [(response, "D")]))
        work.targets = targets
        work.roots = roots
        work.response = response
        lanes.append(work)

    # A planted fault, for the self-check's own test: one lane's count enable left ungated
    for lane in args.drop_count_root:
        work = lanes[lane]
        root = work.roots[0]
        work.gates = [gate for gate in work.gates if not (gate[0] == "count" and root in gate[3].values())]
        work.moves = [move for move in work.moves if move[0] != root]
        print(f"spare eco: fault planted, lane {lane}'s count enable {root} left ungated")

    # SELF-CHECK
    # The change applied to a copy of the netlist and simulated: HOLD's next state, the read-back bit and
    # every checker's error register against the RTL's functions on the same patterns.
    patched = read_netlist(args.netlist, outputs)
    for work in lanes:
        for old, new, loads in work.moves:
            for inst, pin in loads:
                patched.instances[inst][1][pin] = new
        for role, inst, cluster, inputs, outs in work.gates:
            master, pins = patched.instances[inst]
            for pin, net in inputs.items():
                pins[pin] = net
            for pin, net in outs.items():
                pins[pin] = net
    # Rebuild drivers and loads after the edits
    patched.driver = {port: ("port", port) for port, direction in patched.ports.items() if direction == "input"}
    patched.loads = defaultdict(list)
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            if (master, pin.split("[")[0]) in outputs or (master, pin) in outputs:
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    _, _, patched_order = evaluate(patched, BLOCKS, functions, 64)
    after = simulate(patched, patched_order, functions, registers, WIDTH)
    failures = []
    for work in lanes:
        hold = registers[work.flop]
        targets = work.targets
        expected_load = targets["not_reset"] & ((targets["write"] & targets["wdata3"]) |
                                               ((targets["write"] ^ mask) & hold))
        load_net = patched.instances[work.flop][1]["D"]
        if after[load_net] != expected_load:
            failures.append(f"lane {work.lane}: HOLD's next state")
        old_data = netlist.instances[work.response][1]["D"]
        expected_read = vectors[old_data] | (targets["access"] & targets["address_one"] & hold)
        if after[patched.instances[work.response][1]["D"]] != expected_read:
            failures.append(f"lane {work.lane}: read-back")
        prefix = f"lane[{work.lane}].u_lane."
        for name, (master, pins) in netlist.instances.items():
            if not name.startswith(prefix) or "cycle_errors" not in name:
                continue
            # The RTL's error register takes 0 in a held cycle and is otherwise unchanged
            expected = vectors[pins["D"]] & (hold ^ mask)
            if after[patched.instances[name][1]["D"]] != expected:
                failures.append(f"lane {work.lane}: {name}")
        # every other register of the lane keeps its next state
        for name, (master, pins) in netlist.instances.items():
            if not name.startswith(prefix) or not is_sequential(master, BLOCKS) or "cycle_errors" in name:
                continue
            if name in (work.flop, work.response) or "D" not in pins:
                continue
            if after[patched.instances[name][1]["D"]] != vectors[pins["D"]]:
                failures.append(f"lane {work.lane}: {name} changed")
    if failures:
        raise SystemExit("spare eco: the self-check fails:\n  " + "\n  ".join(failures[:40]))

    # CHANGE LIST
    with open(out / "changes.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "role", "spare", "cluster", "function", "connections", "reach_um"])
        for work in lanes:
            moved = {new: loads for _, new, loads in work.moves}
            hold_n = qn_net(work.flop)
            new_gates = {net: inst for _, inst, _, _, outs in work.gates for net in outs.values()}
            for role, inst, cluster, inputs, outs in work.gates:
                if not inputs and not outs:
                    continue
                # Reach: the farthest cell of the path that the spare joins, its drivers and its loads
                gate_place = places[inst]
                ends = []
                for net in inputs.values():
                    if net in new_gates:
                        ends.append(new_gates[net])
                    elif net != hold_n and net in netlist.driver and netlist.driver[net][0] != "port":
                        ends.append(netlist.driver[net][0])
                for net in outs.values():
                    ends.extend(inst_name for inst_name, _ in moved.get(net, []))
                    ends.extend(other for other, _, _, other_inputs, _ in
                                [(g[1], 0, 0, g[3], 0) for g in work.gates] if net in other_inputs.values())
                if role == "hold_flop":
                    ends = [g[1] for g in work.gates if hold_n in g[3].values()]
                reach = max((distance(gate_place, places[end]) for end in ends if end in places and end != inst),
                            default=0.0)
                connections = " ".join(f"{pin}={net}" for pin, net in {**inputs, **outs}.items())
                function = "HOLD register, D and QN" if role == "hold_flop" else GATES[role][1]
                writer.writerow([work.lane, role, inst, cluster, function, connections, f"{reach:.1f}"])
    with open(out / "moved_loads.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "old_net", "new_net", "loads"])
        for work in lanes:
            for old, new, loads in work.moves:
                writer.writerow([work.lane, old, new, " ".join(f"{inst}/{pin}" for inst, pin in loads)])

    # TCL
    lines = ["# Generated by scripts/spare_eco.py from release 1.3's routed top. Rebuild it with make rather",
             "# than editing it.", "set eco_gates {"]
    for work in lanes:
        for role, inst, cluster, inputs, outs in work.gates:
            connections = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in {**inputs, **outs}.items())
            lines.append(f"    {{{work.lane} {role} {tcl_quote(inst)} {cluster} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for work in lanes:
        for old, new, loads in work.moves:
            pins = " ".join(f"{{{tcl_quote(inst)} {pin}}}" for inst, pin in loads)
            lines.append(f"    {{{tcl_quote(old)} {tcl_quote(new)} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_new_nets {")
    for work in lanes:
        lines.append("    " + " ".join(work.new_nets))
    lines.append("}")
    (out / "changes.tcl").write_text("\n".join(lines) + "\n")

    # ENDPOINTS
    # The register pins whose paths the change lengthens or makes, for the timing before and after
    with open(out / "endpoints.txt", "w") as handle:
        for work in lanes:
            handle.write(f"{work.lane} hold {work.flop}/D\n")
            handle.write(f"{work.lane} enable lane[{work.lane}].u_lane.prbs_enable$_SDFFE_PP0P_/D\n")
            handle.write(f"{work.lane} read {work.response}/D\n")
            prefix = f"lane[{work.lane}].u_lane."
            for name in sorted(netlist.instances):
                if name.startswith(prefix) and "cycle_errors" in name:
                    handle.write(f"{work.lane} count {name}/D\n")
    used = sum(len({g[1] for g in work.gates}) for work in lanes)
    print(f"spare eco: {len(lanes)} lanes, {used} spare cells, {sum(len(w.roots) for w in lanes)} count enables "
          f"gated, self-check passed on {WIDTH} patterns")


if __name__ == "__main__":
    main()
