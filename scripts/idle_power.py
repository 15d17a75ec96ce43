#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import extracted
import simulation

ROOT = extracted.ROOT
WINDOW_BENCH = ROOT / "tests/power/power_window_tb.sv"
WINDOW_TOP = "power_window_tb"
SCOPE = "power_window_tb/bench/dut"
SDC = ROOT / "constraints/rxdsp_top.func.sdc"
WINDOWS = {"full": ("full_load_start_ns", "full_load_end_ns"), "standby": ("standby_start_ns", "standby_end_ns")}
LIMIT = 0.15
UNANNOTATED_LIMIT = 0.05
TILES = 16
CHUNK = 1 << 26


# WORKLOAD
def workload(command, design, sources, work, plusargs, timeout):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = sources + [ROOT / name for name in design["bench"]["files"]] + [WINDOW_BENCH]
    status, seconds, log = simulation.run(command, files, WINDOW_TOP, work, f"+test=workload {plusargs}", timeout)
    text = log.read_text(errors="replace")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    passed = status == 0 and "BENCH PASS" in text
    return {"status": status, "seconds": seconds, "log": log, "figures": figures, "passed": passed}


# VCD WINDOWS
# The simulator writes one file for both windows, paused between them. Each window gets a file of its own,
# which starts with the values at the window's start. Scope names are written with their brackets escaped,
# as the timer names the routed netlist's instances.
def escape_scope(line):
    words = line.split()
    if len(words) == 4 and words[0] == "$scope":
        name = words[2].lstrip("\\")
        name = re.sub(r"([\[\]/])", r"\\\1", name)
        return f"$scope {words[1]} {name} $end\n"
    return line


def find_all(handle, marker, start):
    found = []
    handle.seek(start)
    position = start
    tail = b""
    while True:
        block = handle.read(CHUNK)
        if not block:
            return found
        data = tail + block
        offset = position - len(tail)
        index = data.find(marker)
        while index >= 0:
            if offset + index not in found:
                found.append(offset + index)
            index = data.find(marker, index + 1)
        tail = data[-len(marker):]
        position += len(block)


def copy_range(source, target, start, end):
    source.seek(start)
    left = end - start
    while left > 0:
        block = source.read(min(CHUNK, left))
        if not block:
            break
        target.write(block)
        left -= len(block)


def split_vcd(vcd, folder):
    header = []
    with open(vcd, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace")
            header.append(escape_scope(line))
            if line.strip().startswith("$enddefinitions"):
                break
        body = handle.tell()
        offs = find_all(handle, b"$dumpoff", body)
        ons = find_all(handle, b"$dumpon", body)
        if len(offs) != 2 or len(ons) != 1 or not offs[0] < ons[0] < offs[1]:
            raise extracted.Failure(f"{vcd} does not hold two windows ({len(offs)} pauses, {len(ons)} restarts)")
        handle.seek(max(body, ons[0] - 4096))
        before = handle.read(ons[0] - handle.tell())
        stamp = before.rfind(b"\n#")
        if stamp < 0:
            raise extracted.Failure(f"{vcd} has no time ahead of its second window")
        second_start = before[stamp + 1:].split()[0].decode()
        files = {name: folder / f"{name}.vcd" for name in WINDOWS}
        with open(files["full"], "wb") as target:
            target.write("".join(header).encode())
            copy_range(handle, target, body, offs[0])
        with open(files["standby"], "wb") as target:
            target.write("".join(header).encode())
            target.write(f"{second_start}\n$dumpvars\n".encode())
            copy_range(handle, target, ons[0] + len(b"$dumpon"), offs[1])
    return files


# POWER
# The power report's rows by group: internal, switching, leakage and total watts. A line of the table that
# doesn't read as a row, or a missing group, is a fault.
GROUP_ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$")
SPLIT = {"clock": "Clock", "registers": "Sequential", "logic": "Combinational"}


def power_groups(text):
    lines = text.splitlines()
    heads = [index for index, line in enumerate(lines) if re.match(r"^Group\s+Internal\s+Switching\s+Leakage", line)]
    if len(heads) != 1:
        return None, [f"{len(heads)} power tables were reported, not one"]
    rules = [index for index in range(heads[0], len(lines)) if re.match(r"^-{20,}$", lines[index])]
    if len(rules) < 2:
        return None, ["the power table is cut short"]
    groups = {}
    faults = []
    for line in lines[rules[0] + 1:rules[1]] + [lines[rules[1] + 1]]:
        match = GROUP_ROW.match(line.strip())
        try:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
        except (AttributeError, ValueError):
            faults.append(f"unparsed line of the power table: {line.strip()}")
    expected = set(SPLIT.values()) | {"Macro", "Pad", "Total"}
    if set(groups) != expected:
        faults.append(f"the power table has the groups {', '.join(sorted(groups))}, not {', '.join(sorted(expected))}")
    return groups, faults


# Dynamic power of each group is internal plus switching, and leakage is the column's sum. The block has no
# macros or pads, so power in either is a fault rather than a part left out. The timer's total row can differ
# from the sum of its groups by about 0.01%, so the parts are held to it within 0.1%.
SPLIT_TOLERANCE = 1e-3


def power_split(groups):
    faults = []
    split = {part: sum(groups[group][:2]) for part, group in SPLIT.items()}
    split["leakage"] = sum(values[2] for name, values in groups.items() if name != "Total")
    split["total"] = groups["Total"][3]
    for group in ("Macro", "Pad"):
        if any(groups[group]):
            faults.append(f"the power table gives {groups[group][3]:.6e} W to the {group} group")
    split["parts"] = sum(split[part] for part in (*SPLIT, "leakage"))
    if abs(split["parts"] - split["total"]) > SPLIT_TOLERANCE * split["total"]:
        faults.append(f"the groups add up to {split['parts']:.6e} W, not the total {split['total']:.6e} W")
    return split, faults


def power(window, corner, vcd, layout, folder, timeout):
    prefix = folder / f"{window}_{corner}"
    environment = {**extracted.design_environment(layout, corner, SDC), "POWER_SCOPE": SCOPE,
                   "POWER_VCD": str(vcd)}
    log = prefix.with_suffix(".log")
    status, seconds = extracted.sta(extracted.SCRIPTS / "idle_power.tcl", log, timeout, environment)
    text = log.read_text(errors="replace")
    faults = extracted.design_faults(log, TILES)
    if status != 0 or "POWER done" not in text:
        faults.append(f"the power session did not finish (exit {status}), see {log}")
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^POWER unannotated_pins (\d+)", text, re.M)
    share = None
    if annotated and unannotated:
        pins = int(annotated.group(1)) + int(unannotated.group(1))
        share = int(unannotated.group(1)) / pins if pins else 1.0
        if share > UNANNOTATED_LIMIT:
            faults.append(f"{unannotated.group(1)} of {pins} pins have no activity from the simulation")
    else:
        faults.append("the activity annotation was not reported")
    watts = [float(value) for value in total.groups()] if total else None
    if watts is None:
        faults.append("no total power was reported")
    groups, table_faults = power_groups(text)
    faults.extend(table_faults)
    split = None
    if not table_faults:
        split, split_faults = power_split(groups)
        faults.extend(split_faults)
    return {"window": window, "corner": corner, "watts": watts, "split": split, "unannotated": share,
            "faults": faults, "seconds": seconds, "log": log}


# REPORT
# Each window's power split into the clock network, registers, logic and leakage, and the ratio of each corner.
WINDOW_NAMES = {"full": "full load", "standby": "standby"}
COLUMNS = ("clock", "registers", "logic", "leakage", "total")


def split_report(bounds, results, ratios):
    table = [("window", "corner", "from (ns)", "to (ns)", "clock network (mW)", "registers (mW)", "logic (mW)",
              "leakage (mW)", "total (mW)", "clock share")]
    for result in results:
        split = result["split"]
        first, last = bounds[result["window"]]
        share = split["clock"] / split["total"]
        table.append((WINDOW_NAMES[result["window"]], result["corner"], f"{first:g}", f"{last:g}",
                      *(f"{split[part] * 1e3:.3f}" for part in COLUMNS), f"{share * 100:.1f}%"))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    report = [f"Standard-cell power of rxdsp_top with its {TILES} tiles, from the activity of the top testbench's "
              "workload run on the routed netlists.",
              "Each part is internal plus switching power of its group in the power report (Clock, Sequential and "
              "Combinational), and leakage is that of every cell.",
              ""]
    for line in table:
        cells = [text.ljust(width) if column < 2 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        report.append("  ".join(cells).rstrip())
    report.append("")
    deviation = max(abs(result["split"]["parts"] / result["split"]["total"] - 1) for result in results)
    report.append(f"The total is the power report's own, and the four parts add up to within {deviation * 100:.3f}% "
                  "of it.")
    report.extend(ratios)
    return report


def main():
    global SDC
    parser = argparse.ArgumentParser(description="Standby over full-load power of the routed block, from the workload.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder that holds tile/ and top/")
    parser.add_argument("--design", type=Path, default=ROOT / "designs/rxdsp_top.json",
                        help="the top's design file, for its RTL and testbench")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ownchecks2/idle_power")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {work} and {args} in place of its inputs")
    parser.add_argument("--corners", default="TT", help="comma-separated; the first is the one judged")
    parser.add_argument("--sessions", type=int, default=4, help="power sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each simulation or session")
    parser.add_argument("--sdc", type=Path, default=SDC, help="the top's functional constraints")
    parser.add_argument("--period-ns", type=float, default=0.889, help="clk_core period of the workload")
    args = parser.parse_args()
    SDC = args.sdc.resolve()

    start = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    idle_report = out / "idle_ratio.txt"
    idle_report.unlink(missing_ok=True)
    corners = args.corners.split(",")
    lines = []

    def stop(message):
        lines.append(f"idle power: {message}")
        lines.append("IDLE POWER FAIL")
        summary.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    try:
        # LAYOUT
        layout = {level: extracted.extract(level, out / level, args.build.resolve()) for level in extracted.LEVELS}
        generator = extracted.generator_line("idle_power.py", "idle-power", layout)

        # WINDOWS
        # The RTL run of the workload gives the windows, and the netlist run must print the same ones.
        design = json.loads(args.design.read_text())
        cells, _ = simulation.cell_sources(out)
        period = f"+period_ns={args.period_ns}"
        rtl = workload(args.simulator, design, cells + [ROOT / name for name in design["files"]], out / "rtl", period,
                       args.timeout)
        print(f"RTL workload: {rtl['seconds']:.0f} s, exit {rtl['status']}, log {rtl['log']}")
        names = [name for pair in WINDOWS.values() for name in pair]
        if not rtl["passed"] or any(name not in rtl["figures"] for name in names):
            return stop(f"the RTL workload run failed or printed no windows, see {rtl['log']}")
        bounds = {window: [rtl["figures"][name] for name in pair] for window, pair in WINDOWS.items()}

        vcd = out / "netlist" / "windows.vcd"
        plusargs = (f"{period} +dump_file={vcd} +first_from_ns={bounds['full'][0]} +first_to_ns={bounds['full'][1]} "
                    f"+second_from_ns={bounds['standby'][0]} +second_to_ns={bounds['standby'][1]}")
        netlist = workload(args.simulator, design, cells + [layout["tile"]["netlist"], layout["top"]["netlist"]],
                           out / "netlist", plusargs, args.timeout)
        print(f"netlist workload: {netlist['seconds']:.0f} s, exit {netlist['status']}, log {netlist['log']}")
        if not netlist["passed"]:
            return stop(f"the netlist workload run failed, see {netlist['log']}")
        moved = [name for name in names if netlist["figures"].get(name) != rtl["figures"][name]]
        if moved:
            return stop(f"the netlist run's windows differ from the RTL run's ({', '.join(moved)})")
        files = split_vcd(vcd, out / "netlist")
        vcd.unlink()

        # POWER
        jobs = [(window, corner) for corner in corners for window in WINDOWS]
        with ThreadPoolExecutor(max_workers=args.sessions) as pool:
            results = list(pool.map(lambda job: power(job[0], job[1], files[job[0]], layout, out, args.timeout), jobs))
    except extracted.Failure as failure:
        return stop(str(failure))

    # RESULTS
    failed = False
    lines.append("Standard-cell power of rxdsp_top with its 16 tiles, from the workload run on the routed netlists")
    for window, (first, last) in bounds.items():
        lines.append(f"{window} window {first:.0f} to {last:.0f} ns ({(last - first) / args.period_ns:.0f} core cycles)")
    lines.append("")
    lines.append("window   corner  internal (mW)  switching (mW)  leakage (mW)  total (mW)  no activity  minutes")
    power_of = {}
    for result in results:
        watts = result["watts"]
        share = result["unannotated"]
        values = [f"{value * 1e3:.3f}" for value in watts] if watts else ["missing"] * 4
        lines.append(f"{result['window']:8s} {result['corner']:6s}  {values[0]:>13}  {values[1]:>14}  {values[2]:>12}  "
                     f"{values[3]:>10}  {'-' if share is None else f'{share * 100:.2f}%':>11}  "
                     f"{result['seconds'] / 60:7.1f}")
        for fault in result["faults"][:5]:
            lines.append(f"  {result['window']} {result['corner']}: {fault}")
        failed = failed or bool(result["faults"])
        if watts:
            power_of[(result["window"], result["corner"])] = watts[3]

    lines.append("")
    ratios = []
    for corner in corners:
        full = power_of.get(("full", corner))
        standby = power_of.get(("standby", corner))
        if not full or standby is None:
            lines.append(f"{corner}: ratio missing")
            failed = True
            continue
        ratio = standby / full
        judged = corner == corners[0]
        verdict = ("PASS" if ratio <= LIMIT else "FAIL") if judged else "figure only"
        lines.append(f"{corner}: full load {full * 1e3:.3f} mW, standby {standby * 1e3:.3f} mW, "
                     f"ratio {ratio * 100:.2f}% against the specification's {LIMIT * 100:.0f}%: {verdict}")
        failed = failed or (judged and ratio > LIMIT)
        outcome = ("met" if ratio <= LIMIT else "missed") if judged else "not judged at this corner"
        ratios.append(f"Standby over full load at {corner}: {ratio * 100:.2f}%, against the specification's limit of "
                      f"{LIMIT * 100:.0f}% ({outcome}).")

    # A report is written only when every session gave its whole table, so that a partial split never stands
    # for the block.
    if all(result["split"] and not result["faults"] for result in results) and len(ratios) == len(corners):
        report = split_report(bounds, results, ratios)
        idle_report.write_text("\n".join([generator] + report) + "\n")
        lines.append("")
        lines.extend(report)
        print(f"idle power report {idle_report}")
    lines.append("")
    lines.append(f"run time {(time.monotonic() - start) / 60:.1f} minutes")
    lines.append("IDLE POWER FAIL" if failed else "IDLE POWER PASS")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
