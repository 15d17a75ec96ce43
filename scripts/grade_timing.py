#!/usr/bin/env python3
import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import cell_models
import extracted
import level_report

ROOT = extracted.ROOT
SDC = {"tile": ROOT / "constraints/rxdsp_tile.func.sdc", "top": ROOT / "constraints/rxdsp_top.func.sdc",
       "flat": ROOT / "constraints/rxdsp_top.func.sdc"}
OVERLAY = extracted.SCRIPTS / "grade_timing.sdc"
NEAR_PS = 100
VIEWS = {"SS": "TILE_LIB", "FF": "TILE_LIB_FAST"}
LEVELS = ("flat", "top", "tile")
CORNERS = ("SS", "FF")
TILES = {"tile": 0, "top": 16, "flat": 16}
RELEASED_PERIOD = 889
SUBCHANNELS = 3
LEVEL_NAMES = {"tile": "tile alone", "top": "top with the tile's views", "flat": "flat, top with 16 tiles"}

# CLASSES
# Each failing endpoint takes the first class whose rule matches its start and end. A pin inside a tile is
# named from the tile's own netlist; the tile level has no lane prefix.
IN_TILE = re.compile(r"^(lane\[\d+\]\.u_tile)/(.+)$")
CLASSES = (
    ("clock gating checks", lambda path: path["kind"] == "gating" or path["end_cell"].startswith("ICG")),
    ("DFE loop", lambda path: path["inside"] and path["start_unit"].startswith("u_dfe.decision")
        and path["end_unit"].startswith("u_dfe.decision")),
    ("FFE tap sum with saturation (stage 5)", lambda path: path["inside"]
        and path["end_unit"].startswith("u_ffe.ffe_out")),
    ("FFE hold and tap products (stages 3 and 4)", lambda path: path["inside"]
        and path["end_unit"].startswith("u_ffe.")),
    ("comparator sums (stage 2)", lambda path: path["inside"] and path["end_unit"].startswith("u_mic.comparator")),
    ("comparator products (stage 1)", lambda path: path["inside"] and path["end_unit"].startswith("u_mic.")),
    ("adaptation accumulators", lambda path: path["inside"] and path["end_unit"].startswith("u_adapt.")),
    ("DFE slicers, error slicer and other tile stages", lambda path: path["inside"]),
    ("tile ports at the tile's own budgets", lambda path: path["level"] == "tile"),
    ("link_standby_req into the standby sequencer", lambda path: path["start"] == "link_standby_req"),
    ("ADC and link port paths", lambda path: path["start"].startswith(("adc_", "link_"))
        or path["end"].startswith("link_")),
    ("AHB and fabric paths", lambda path: path["kind"] == "bound"
        or any(word in path["start"] + " " + path["end"] for word in ("u_ahb.", "u_cdc.", "ahb_", "rst_fabric_n"))),
    ("tile boundary paths", lambda path: path["boundary"]),
    ("lane bus stage paths", lambda path: ".u_bus_stage." in path["start"] or ".u_bus_stage." in path["end"]),
    ("PRBS checker counters", lambda path: ".u_check." in path["end"]),
    ("standby sequencer", lambda path: path["start"].startswith("u_standby.")),
    ("scan ports in the functional mode", lambda path: path["start"].startswith("scan_")
        or path["end"].startswith("scan_")),
    ("other top paths", lambda path: True),
)


# Where a pin lies: in a tile (by its instance), on a tile's block pin, at a port of the tile level, or in the top.
def split_tile(name, level):
    if level == "tile":
        return (None, name) if "/" in name else ("port", name)
    match = IN_TILE.match(name)
    if not match:
        return "top", name
    return (match.group(1), match.group(2)) if "/" in match.group(2) else ("pin", name)


def unit(name):
    return re.sub(r"\$.*$", "", name.rsplit("/", 1)[0] if "/" in name else name)


def classify(path):
    start_tile, start_inner = split_tile(path["start"], path["level"])
    end_tile, end_inner = split_tile(path["end"], path["level"])
    tiled = [side for side in (start_tile, end_tile) if side not in ("top", "port", "pin")]
    path["inside"] = start_tile == end_tile and start_tile not in ("top", "port", "pin")
    path["boundary"] = (len(tiled) == 1 or "pin" in (start_tile, end_tile)
                        or (len(tiled) == 2 and start_tile != end_tile))
    path["start_unit"] = unit(start_inner)
    path["end_unit"] = unit(end_inner)
    return next(name for name, rule in CLASSES if rule(path))


# SESSIONS
def session(level, corner, period, layout, views, folder, timeout):
    prefix = folder / f"{level}_{corner}_{period}"
    design = {"tile": layout["tile"]} if level == "tile" else layout
    environment = {
        **extracted.design_environment(design, corner, OVERLAY),
        "GRADE_SDC": str(SDC[level]),
        "GRADE_PERIOD": str(period),
        "FLAT_OUT": str(prefix),
        "FLAT_DFE": "1" if (level, corner) == ("flat", "SS") else "0",
        "GRADE_MARGIN": str(NEAR_PS),
        "GRADE_SWAP": "1" if level != "flat" and corner == "SS" and period != RELEASED_PERIOD else "0",
    }
    if level == "top":
        environment["DESIGN_LIBERTY"] = " ".join(extracted.liberty(corner) + views[corner])
        environment["DESIGN_TILE_NETLIST"] = ""
        environment["DESIGN_TILE_SPEF"] = ""
    log = prefix.with_suffix(".log")
    status, seconds = extracted.sta(extracted.SCRIPTS / "grade_timing.tcl", log, timeout, environment)
    faults = extracted.design_faults(log, TILES[level])
    if status != 0:
        faults.append(f"sta exit {status}")

    figures = {}
    loops = []
    for words in extracted.tagged(log, "FLAT"):
        if words[0] == "dfe_loop":
            loops.append(words[1:])
        elif len(words) == 2:
            figures[words[0]] = words[1]
    ends = []
    near = []
    counts = {}
    swaps = {}
    groups = []
    finished = False
    for words in extracted.tagged(log, "GRADE"):
        if words[0] == "end" and len(words) == 17:
            path = dict(zip(("check", "slack", "start", "end", "start_cell", "end_cell", "kind", "cells", "cell_ps",
                             "net_ps", "wire_ff", "pin_ff", "launch", "capture"), words[1:15]))
            for key in ("slack", "cell_ps", "net_ps", "wire_ff", "pin_ff"):
                path[key] = float(path[key])
            path["cells"] = int(path["cells"])
            path["report"] = None if words[15] == "-" else int(words[15])
            path["members"] = dict(item.split("=", 1) for item in words[16].split(","))
            path["level"] = level
            path["class"] = classify(path)
            ends.append(path)
        elif words[0] == "near" and len(words) == 7:
            path = dict(zip(("check", "slack", "start", "end", "end_cell", "kind"), words[1:7]))
            path["slack"] = float(path["slack"])
            path["level"] = level
            path["class"] = classify(path)
            near.append(path)
        elif words[0] == "failing" and len(words) == 3:
            counts[words[1]] = int(words[2])
        elif words[0] == "swap" and len(words) == 5:
            swaps[int(words[1])] = (number(words[2]), int(words[3]), int(words[4]))
        elif words[0] == "group" and len(words) == 6:
            groups.append(words[1:])
        elif words == ["done"]:
            finished = True
        else:
            faults.append(f"unread line: GRADE {' '.join(words)}")
    if not finished:
        faults.append("the session did not finish")
    if environment["GRADE_SWAP"] == "1":
        reported = {path["report"] for path in ends if path["check"] == "setup" and path["report"] is not None}
        if reported - set(swaps):
            faults.append(f"{len(reported - set(swaps))} reported setup paths have no threshold what-if")
    for check in ("setup", "hold"):
        found = sum(1 for path in ends if path["check"] == check)
        if counts.get(check) != found:
            faults.append(f"{found} failing {check} endpoints read, the session counted {counts.get(check)}")
    for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"):
        if number(figures.get(key)) is None:
            faults.append(f"no {key}")
    if level == "flat" and corner == "SS" and len(loops) != TILES[level] * SUBCHANNELS:
        faults.append(f"{len(loops)} DFE loops timed, not {TILES[level] * SUBCHANNELS}")
    return {"level": level, "corner": corner, "period": period, "figures": figures, "loops": loops, "ends": ends,
            "near": near, "swaps": swaps,
            "groups": groups, "faults": faults, "seconds": seconds, "log": log,
            "reports": prefix.with_name(prefix.name + ".classes.rpt")}


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# Full reports of the session's first path of each pair of start and end arrays, by number.
def path_reports(file):
    reports = {}
    current = None
    for line in Path(file).read_text(errors="replace").splitlines():
        if line.startswith("PATH "):
            current = int(line.split()[1])
            reports[current] = []
        elif current is not None:
            reports[current].append(line)
    return {key: "\n".join(lines).strip("\n") for key, lines in reports.items()}


# Instances on the worst paths of a class's failing endpoints, by threshold flavour.
def path_cells(members):
    instances = {}
    for path in members:
        instances.update(path["members"])
    counts = {flavour: 0 for flavour in cell_models.FLAVOURS}
    for cell in instances.values():
        if match := level_report.SUFFIX.search(cell):
            counts[match.group(1)] += 1
    return counts


# Failing endpoints of each class with the figures of the worst, and the worst slack of a class that passes
# by less than the margin.
def class_rows(result, check):
    rows = []
    for name, _ in CLASSES:
        members = [path for path in result["ends"] if path["check"] == check and path["class"] == name]
        close = [path for path in result["near"] if path["check"] == check and path["class"] == name]
        if not members:
            if close:
                rows.append({"class": name, "count": 0, "close": len(close),
                             "worst": min(close, key=lambda path: path["slack"])})
            continue
        worst = min(members, key=lambda path: path["slack"])
        delay = worst["cell_ps"] + worst["net_ps"]
        load = worst["wire_ff"] + worst["pin_ff"]
        rows.append({"class": name, "count": len(members), "close": len(close), "worst": worst,
                     "flavours": path_cells(members),
                     "net_share": worst["net_ps"] / delay if delay else 0.0,
                     "wire_share": worst["wire_ff"] / load if load else 0.0})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Time the released layouts at a faster core clock, by level, "
                                                 "and class the failing endpoints.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/eco", help="folder that holds tile/ and top/")
    parser.add_argument("--out", type=Path, default=ROOT / "build/grade_timing")
    parser.add_argument("--period", type=int, default=800, help="clk_core period of the grade, in ps")
    parser.add_argument("--sessions", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    start = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    lines = []
    failed = False

    # LAYOUT
    try:
        layout = {level: extracted.extract(level, out / level, args.build.resolve()) for level in extracted.LEVELS}
        generator = extracted.generator_line("grade_timing.py", "grade-timing", layout)
        views = {corner: extracted.setting(VIEWS[corner]) for corner in CORNERS}
    except extracted.Failure as failure:
        print(f"grade timing: {failure}")
        print("GRADE TIMING FAIL")
        return 1

    # SESSIONS
    # The flat sessions take longest, so they start first.
    periods = (RELEASED_PERIOD, args.period)
    jobs = [(level, corner, period) for level in LEVELS for period in periods for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        results = list(pool.map(lambda job: session(*job, layout, views, out, args.timeout), jobs))
    find = {(result["level"], result["corner"], result["period"]): result for result in results}

    lines.append(generator)
    lines.append("")
    lines.append(f"Timing of the released layouts with clk_core at {RELEASED_PERIOD} ps and at {args.period} ps, func "
                 "mode, propagated clocks, extracted parasitics, 5% OCV,")
    lines.append("27 ps setup and 8 ps hold uncertainty, every port budget and exception as committed")
    lines.append("")
    lines.append("level  corner  period  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  "
                 "failing setup  failing hold  minutes")
    for level in reversed(LEVELS):
        for period in periods:
            for corner in CORNERS:
                result = find[(level, corner, period)]
                values = [number(result["figures"].get(key)) for key in
                          ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")]
                cells = [f"{value * 1000:.1f}" if value is not None else "missing" for value in values]
                setup_count = sum(1 for path in result["ends"] if path["check"] == "setup")
                hold_count = sum(1 for path in result["ends"] if path["check"] == "hold")
                lines.append(f"{level:5s}  {corner:6s}  {period:6d}  {cells[0]:>14}  {cells[1]:>14}  {cells[2]:>13}  "
                             f"{cells[3]:>13}  {setup_count:13d}  {hold_count:12d}  {result['seconds'] / 60:7.1f}")
                for fault in result["faults"][:5]:
                    lines.append(f"  {level} {corner} {period}: {fault}")
                if len(result["faults"]) > 5:
                    lines.append(f"  {level} {corner} {period}: {len(result['faults']) - 5} more, see {result['log']}")
                failed = failed or bool(result["faults"])

                # The released layouts meet every check at the released period, so a miss there means the
                # session does not stand for the sign-off, and no figure of the grade can be compared.
                if period == RELEASED_PERIOD and any(value is not None and value < 0 for value in values):
                    lines.append(f"  {level} {corner}: negative slack at {RELEASED_PERIOD} ps, where the release "
                                 "meets every check")
                    failed = True

    # WORST OF EACH PATH GROUP
    lines.append("")
    lines.append("Worst path of each path group at SS (setup) and FF (hold), in ps; bound is the clock crossings' and "
                 "the core reset's set_max_delay")
    for level in reversed(LEVELS):
        for period in periods:
            for corner, check in (("SS", "setup"), ("FF", "hold")):
                for group_check, kind, slack, first, last in find[(level, corner, period)]["groups"]:
                    if group_check == check:
                        lines.append(f"{level:5s} {period:4d} {corner} {check:5s} {kind:8s} {float(slack):8.1f}  "
                                     f"{first} -> {last}")

    # DFE LOOP
    lines.append("")
    lines.append("DFE decision loop setup slack at SS, flat, worst and best of the 48 subchannel loops, in ps")
    for period in periods:
        loops = [number(words[2]) for words in find[("flat", "SS", period)]["loops"] if len(words) == 7]
        if len(loops) != TILES["flat"] * SUBCHANNELS or None in loops:
            lines.append(f"{period} ps: {len(loops)} loops timed")
            failed = True
            continue
        lines.append(f"{period} ps: worst {min(loops) * 1000:.1f}, best {max(loops) * 1000:.1f}, "
                     f"{sum(1 for value in loops if value < 0)} of {len(loops)} loops negative")

    # SLVT SHARE
    lines.append("")
    lines.append("Threshold flavours of each level's own cells (fill, decap and taps left out)")
    for level in extracted.LEVELS:
        counts = level_report.flavour_counts(layout[level]["netlist"])
        cells = sum(counts.values())
        lines.append(f"{level:5s} {cells:6d} cells, {counts['SL']:5d} SLVT, {counts['SL'] / cells * 100:.2f}% "
                     f"against the specification's {level_report.SLVT_LIMIT * 100:.0f}%, room for "
                     f"{int(level_report.SLVT_LIMIT * cells) - counts['SL']} more")

    # CLASSES
    details = []
    lines.append("")
    lines.append(f"Endpoints at {args.period} ps by class: setup at SS, hold at FF. Failing endpoints, those passing by "
                 f"less than {NEAR_PS} ps (setup only), and the")
    lines.append("worst slack. Depth counts the cells between the registers; net is the delay from driver pin to load "
                 "pin, the rest being cells")
    lines.append("(clock to output included); wire is the wire's share of the capacitance that the path's drivers "
                 "see; all of the class's worst failing path.")
    lines.append("Path cells are the instances on the worst paths of all the class's failing endpoints, registers "
                 "included, and how many of them are not SLVT.")
    lines.append("All SLVT is the worst path's slack with every cell on it swapped to SLVT, timed in the tile's and the "
                 "top's own sessions")
    lines.append(f"level check class                                         failing  under {NEAR_PS}  worst (ps)  "
                 "depth  cells (ps)  net (ps)  net share  wire share  path cells  not SLVT  all SLVT (ps)")
    for level in reversed(LEVELS):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            result = find[(level, corner, args.period)]
            reports = path_reports(result["reports"]) if result["reports"].is_file() else {}
            rows = class_rows(result, check)
            if not rows:
                lines.append(f"{level:5s} {check:5s} none")
            for row in rows:
                worst = row["worst"]
                text = f"{level:5s} {check:5s} {row['class']:45s} {row['count']:7d}  {row['close']:8d}  {worst['slack']:10.1f}"
                if not row["count"]:
                    lines.append(text)
                    continue
                flavours = row["flavours"]
                swap = result["swaps"].get(worst["report"])
                what_if = "-" if swap is None or swap[0] is None else f"{swap[0]:.1f}"
                lines.append(f"{text}  {worst['cells']:5d}  {worst['cell_ps']:10.1f}  {worst['net_ps']:8.1f}  "
                             f"{row['net_share'] * 100:8.1f}%  {row['wire_share'] * 100:9.1f}%  "
                             f"{sum(flavours.values()):10d}  {flavours['L'] + flavours['R']:8d}  {what_if:>13}")
                details.append(f"{LEVEL_NAMES[level]}, {check} at {corner}, {args.period} ps: {row['class']}, "
                               f"{row['count']} endpoints, worst {worst['slack']:.1f} ps")
                details.append(f"launch clock {worst['launch']} ps, capture clock {worst['capture']} ps, wire "
                               f"{worst['wire_ff']:.1f} fF against pins {worst['pin_ff']:.1f} fF")
                report = reports.get(worst["report"])
                if report is None:
                    details.append(f"no report of path {worst['report']}")
                    failed = True
                else:
                    details.append(report)
                details.append("")

    classes = out / "classes.txt"
    classes.write_text("\n".join([generator, ""] + details) + "\n")
    endpoints = out / "endpoints.tsv"
    with open(endpoints, "w") as handle:
        handle.write("level\tcorner\tperiod\tcheck\tclass\tslack_ps\tstart\tend\tcells\tcell_ps\tnet_ps\twire_ff\t"
                     "pin_ff\n")
        for result in results:
            for path in result["ends"]:
                handle.write("\t".join(str(value) for value in (
                    result["level"], result["corner"], result["period"], path["check"], path["class"], path["slack"],
                    path["start"], path["end"], path["cells"], path["cell_ps"], path["net_ps"], path["wire_ff"],
                    path["pin_ff"])) + "\n")

    lines.append("")
    lines.append(f"worst path of each class {classes}, every failing endpoint {endpoints}")
    lines.append(f"run time {(time.monotonic() - start) / 60:.1f} minutes")
    lines.append("GRADE TIMING FAIL" if failed else "GRADE TIMING COMPLETE")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
