#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import cell_models
import extracted

ROOT = extracted.ROOT
SDC = {"tile": ROOT / "constraints/rxdsp_tile.func.sdc", "top": ROOT / "constraints/rxdsp_top.func.sdc"}
CORNERS = ("SS", "TT", "FF")
TILES = {"tile": 0, "top": 16}
SLVT_LIMIT = 0.32
LINK_SPREAD_LIMIT_NS = 0.030
BOUNDARY = {"into": "tile inputs", "out_of": "tile outputs"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL")


# CELLS
def flavour_counts(netlist):
    counts = {flavour: 0 for flavour in cell_models.FLAVOURS}
    for master, name in extracted.INSTANCE.findall(Path(netlist).read_text()):
        if match := SUFFIX.search(master):
            counts[match.group(1)] += 1
    return counts


def lef_sizes():
    sizes = {}
    for lef in extracted.setting("CELL_LEFS"):
        for macro, width, height in re.findall(r"^MACRO (\S+)\n(?:.*?\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)",
                                               Path(lef).read_text(), re.M):
            sizes[macro] = float(width) * float(height)
    return sizes


# Cells and taps over the core rows, as the placement figures count them; fill and decap are left out.
def utilization(def_file):
    text = Path(def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    sizes = lef_sizes()
    site = re.search(r"^SITE asap7sc7p5t\n(?:.*?\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)",
                     Path(extracted.setting("CELL_LEFS")[0]).read_text(), re.M)
    site_width, site_height = float(site.group(1)), float(site.group(2))
    rows = re.findall(r"^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    core = sum(int(across) * int(up) for across, up in rows) * site_width * site_height
    physical = set(cell_models.physical_only_cells())
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if master not in physical or TAP.match(master):
            if master not in sizes:
                raise extracted.Failure(f"no LEF size for {master}")
            area += sizes[master]
    if not core:
        raise extracted.Failure(f"{def_file} has no rows")
    return area, core, units


# CLOCK ARRIVAL AT PORT REGISTERS
def session(level, corner, layout, folder, timeout):
    prefix = folder / f"{level}_{corner}"
    design = {"tile": layout["tile"], "top": layout["top"]} if level == "top" else {"tile": layout["tile"]}
    environment = {**extracted.design_environment(design, corner, SDC[level]), "LEVEL_OUT": str(prefix)}
    log = prefix.with_suffix(".log")
    status, seconds = extracted.sta(extracted.SCRIPTS / "level_report.tcl", log, timeout, environment)
    faults = extracted.design_faults(log, TILES[level])
    words = extracted.tagged(log, "LEVEL")
    if status != 0 or ["done"] not in words:
        faults.append(f"the session did not finish (exit {status}), see {log}")
    registers = [(name, clocks, groups.split(","), float(arrival))
                 for kind, name, clocks, groups, arrival in (line for line in words if line[0] == "register")]
    unclocked = [line[1] for line in words if line[0] == "unclocked"]
    if unclocked:
        faults.append(f"{len(unclocked)} port registers have no clock arrival, for example {unclocked[0]}")
    if not registers:
        faults.append("no port registers were found")
    ports = {(line[1], line[2], line[3]): (None if line[4] == "none" else float(line[4]))
             for line in words if line[0] == "port"}
    port_counts = {(line[1], line[2]): int(line[5]) for line in words if line[0] == "port" and len(line) > 5}
    if not ports:
        faults.append("no port timing was reported")
    sides = {line[1]: (int(line[2]), float(line[3])) for line in words if line[0] == "side"}
    boundary = {(line[1], line[2]): (float(line[3]), line[4], line[5]) for line in words if line[0] == "boundary"}
    if level == "top":
        if set(sides) != {"top", "tile"}:
            faults.append(f"the mean arrival of the tiles' and the top's registers was not found ({sorted(sides)})")
        missing = [f"{direction} {delay}" for direction in BOUNDARY for delay in ("max", "min")
                   if (direction, delay) not in boundary]
        if missing:
            faults.append(f"no timed path through the tiles' pins for {', '.join(missing)}")
    return {"level": level, "corner": corner, "registers": registers, "ports": ports, "port_counts": port_counts,
            "sides": sides,
            "boundary": boundary,
            "faults": faults, "seconds": seconds}


def spread(times):
    mean = statistics.fmean(times)
    return mean, min(times), max(times), max(abs(value - mean) for value in times)


def main():
    parser = argparse.ArgumentParser(description="Threshold flavours, utilization and port-register clocks of both levels.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder that holds tile/ and top/")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ownchecks2/level_report")
    parser.add_argument("--sessions", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--tile-sdc", type=Path, default=SDC["tile"], help="the tile's functional constraints")
    parser.add_argument("--top-sdc", type=Path, default=SDC["top"], help="the top's functional constraints")
    args = parser.parse_args()
    SDC["tile"] = args.tile_sdc.resolve()
    SDC["top"] = args.top_sdc.resolve()

    start = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    lines = []
    failed = False

    try:
        layout = {level: extracted.extract(level, out / level, args.build.resolve()) for level in extracted.LEVELS}

        # FLAVOURS AND UTILIZATION
        lines.append("Threshold flavours of the standard cells of each level (fill, decap and taps left out)")
        lines.append("level  cells   LVT     RVT    SLVT   SLVT share")
        for level in extracted.LEVELS:
            counts = flavour_counts(layout[level]["netlist"])
            cells = sum(counts.values())
            share = counts["SL"] / cells if cells else 1.0
            verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
            failed = failed or share > SLVT_LIMIT or not cells
            lines.append(f"{level:5s} {cells:6d} {counts['L']:6d} {counts['R']:6d} {counts['SL']:6d}   "
                         f"{share * 100:6.2f}%  {verdict} against the specification's {SLVT_LIMIT * 100:.0f}%")
        area, core, _ = utilization(layout["tile"]["def"])
        lines.append("")
        lines.append(f"tile utilization {area / core * 100:.2f}% ({area:.1f} um2 of cells and taps in "
                     f"{core:.1f} um2 of rows)")

        jobs = [(level, corner) for level in ("top", "tile") for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=args.sessions) as pool:
            results = list(pool.map(lambda job: session(*job, layout, out, args.timeout), jobs))
    except extracted.Failure as failure:
        lines.append(f"level report: {failure}")
        lines.append("LEVEL REPORT FAIL")
        summary.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    # PORT REGISTERS
    lines.append("")
    lines.append("Clock arrival at the port registers (func mode, propagated, midway between early and late), in ns;")
    lines.append("the top is timed flat, so its ADC registers are the tiles' own")
    lines.append("level corner clock       registers  mean insertion  min     max     skew    most off mean")
    for result in sorted(results, key=lambda item: (item["level"], CORNERS.index(item["corner"]))):
        clocks = sorted({clock for _, clock, _, _ in result["registers"]})
        for clock in clocks:
            times = [arrival for _, each, _, arrival in result["registers"] if each == clock]
            mean, low, high, off = spread(times)
            lines.append(f"{result['level']:5s} {result['corner']:6s} {clock:11s} {len(times):9d}  {mean:14.4f}  "
                         f"{low:6.4f}  {high:6.4f}  {high - low:6.4f}  {off:6.4f}")
        for fault in result["faults"][:5]:
            lines.append(f"  {result['level']} {result['corner']}: {fault}")
        failed = failed or bool(result["faults"])

    # PORT TIMING
    lines.append("")
    lines.append("Worst slack of each port group (func mode, port budgets from the mean register arrival), in ns,")
    lines.append("the resets each on its own;")
    lines.append("a group with no timed path shows none")
    lines.append("level corner direction group         ports   setup     hold")
    for result in sorted(results, key=lambda item: (item["level"], CORNERS.index(item["corner"]))):
        keys = sorted({(direction, name) for direction, name, _ in result["ports"]})
        for direction, name in keys:
            count = result["port_counts"].get((direction, name), 0)
            values = [result["ports"].get((direction, name, delay)) for delay in ("max", "min")]
            text = [f"{'none':>8s}" if value is None else f"{value:8.4f}" for value in values]
            lines.append(f"{result['level']:5s} {result['corner']:6s} {direction:9s} {name:13s} {count:6d}  "
                         f"{text[0]}  {text[1]}")

    # TILE AGAINST TOP
    lines.append("")
    lines.append("Mean clock arrival of the tiles' registers against the top's own registers (clk_core, flat, in ns),")
    lines.append("and the worst slack of the paths through a tile's input pins (from ports, lanes or the tile to its west)")
    lines.append("and through its output pins, in ns")
    lines.append("corner  top regs  top mean  tile regs  tile mean  offset (ps)  "
                 + "  ".join(f"{name} setup  {name} hold" for name in BOUNDARY.values()))
    for result in sorted(results, key=lambda item: CORNERS.index(item["corner"])):
        if result["level"] != "top" or set(result["sides"]) != {"top", "tile"}:
            continue
        (top_count, top_mean), (tile_count, tile_mean) = result["sides"]["top"], result["sides"]["tile"]
        slacks = []
        for direction, name in BOUNDARY.items():
            for delay in ("max", "min"):
                value = result["boundary"].get((direction, delay))
                width = len(f"{name} setup") if delay == "max" else len(f"{name} hold")
                slacks.append(f"{value[0]:{width}.4f}" if value else f"{'none':>{width}s}")
        lines.append(f"{result['corner']:6s}  {top_count:8d}  {top_mean:8.4f}  {tile_count:9d}  {tile_mean:9.4f}  "
                     f"{(tile_mean - top_mean) * 1000:11.1f}  " + "  ".join(slacks))
    for result in sorted(results, key=lambda item: CORNERS.index(item["corner"])):
        if result["level"] != "top":
            continue
        for (direction, delay), (slack, first, last) in sorted(result["boundary"].items()):
            lines.append(f"  {result['corner']} {BOUNDARY[direction]} {'setup' if delay == 'max' else 'hold'}: "
                         f"{slack:.4f} ns from {first} to {last}")

    # LINK OUTPUT REGISTERS
    lines.append("")
    lines.append(f"Link output registers of the top against their mean arrival (limit {LINK_SPREAD_LIMIT_NS * 1000:.0f} ps)")
    for result in results:
        if result["level"] != "top":
            continue
        times = [arrival for _, _, groups, arrival in result["registers"] if "link_output" in groups]
        if len(times) < 192:
            lines.append(f"top {result['corner']}: {len(times)} link output registers found, not 192")
            failed = True
            continue
        mean, low, high, off = spread(times)
        verdict = "PASS" if off <= LINK_SPREAD_LIMIT_NS else "FAIL"
        failed = failed or off > LINK_SPREAD_LIMIT_NS
        lines.append(f"top {result['corner']}: {len(times)} registers, mean {mean:.4f} ns, from {low:.4f} to "
                     f"{high:.4f} ns, most off the mean {off * 1000:.1f} ps: {verdict}")

    lines.append("")
    lines.append(f"run time {(time.monotonic() - start) / 60:.1f} minutes")
    lines.append("LEVEL REPORT FAIL" if failed else "LEVEL REPORT PASS")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
