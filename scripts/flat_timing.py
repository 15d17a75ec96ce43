#!/usr/bin/env python3
import argparse
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import extracted

ROOT = extracted.ROOT
MODES = {"func": ROOT / "constraints/rxdsp_top.func.sdc", "shift": ROOT / "constraints/rxdsp_top.shift.sdc"}
CORNERS = ("SS", "FF")
PINS = None
TILES = 16
SUBCHANNELS = 3


def session(mode, corner, layout, folder, timeout):
    prefix = folder / f"{mode}_{corner}"
    environment = {
        **extracted.design_environment(layout, corner, MODES[mode]),
        "FLAT_OUT": str(prefix),
        "FLAT_DFE": "1" if (mode, corner) == ("func", "SS") else "0",
        "FLAT_PINS": str(PINS) if PINS and mode == "func" else "",
    }
    log = prefix.with_suffix(".log")
    status, seconds = extracted.sta(extracted.SCRIPTS / "flat_timing.tcl", log, timeout, environment)
    figures = {}
    loops = []
    pins = []
    for words in extracted.tagged(log, "FLAT"):
        if words[0] == "dfe_loop":
            loops.append(words[1:])
        elif words[0] == "pin":
            pins.append(words[1:])
        elif words[0] == "adc_capture":
            figures["adc_capture"] = words[1:]
        elif len(words) == 2:
            figures[words[0]] = words[1]
    faults = extracted.design_faults(log, TILES)
    if status != 0:
        faults.append(f"sta exit {status}")
    if "done" not in [words[0] for words in extracted.tagged(log, "FLAT")]:
        faults.append("the session did not finish")
    return {"mode": mode, "corner": corner, "figures": figures, "loops": loops, "pins": pins, "faults": faults,
            "seconds": seconds, "log": log}


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description="Time the top with all sixteen tiles flat, on extracted parasitics.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder that holds tile/ and top/")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ownchecks2/flat_timing")
    parser.add_argument("--sessions", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--func-sdc", type=Path, default=MODES["func"], help="the top's functional constraints")
    parser.add_argument("--pins", type=Path, help="register pins that a change reaches (lane, role, pin a line)")
    args = parser.parse_args()
    MODES["func"] = args.func_sdc.resolve()
    global PINS
    if args.pins:
        if not args.pins.is_file():
            print(f"flat timing: no pin list {args.pins}")
            print("FLAT TIMING FAIL")
            return 1
        PINS = args.pins.resolve()

    start = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    dfe_report = out / "dfe_loop.txt"
    dfe_report.unlink(missing_ok=True)
    lines = []
    failed = False

    # LAYOUT
    try:
        layout = {level: extracted.extract(level, out / level, args.build.resolve()) for level in extracted.LEVELS}
        generator = extracted.generator_line("flat_timing.py", "flat-timing", layout)
    except extracted.Failure as failure:
        print(f"flat timing: {failure}")
        print("FLAT TIMING FAIL")
        return 1

    # SESSIONS
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        results = list(pool.map(lambda job: session(*job, layout, out, args.timeout), jobs))

    # SLACK
    lines.append("Flat timing of rxdsp_top with its 16 rxdsp_tile instances, propagated clocks, extracted parasitics")
    lines.append(f"tile DEF {layout['tile']['def']}, top DEF {layout['top']['def']}")
    lines.append("")
    lines.append("mode   corner  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  minutes")
    for result in results:
        figures = result["figures"]
        values = [number(figures.get(key)) for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")]
        cells = [f"{value:.4f}" if value is not None else "missing" for value in values]
        lines.append(f"{result['mode']:6s} {result['corner']:6s}  {cells[0]:>14}  {cells[1]:>14}  {cells[2]:>13}  "
                     f"{cells[3]:>13}  {result['seconds'] / 60:7.1f}")
        if None in values:
            result["faults"].append("a slack figure is missing")
        elif min(values) < 0:
            failed = True
        for fault in result["faults"][:5]:
            lines.append(f"  {result['mode']} {result['corner']}: {fault}")
        if len(result["faults"]) > 5:
            lines.append(f"  {result['mode']} {result['corner']}: {len(result['faults']) - 5} more, see {result['log']}")
        failed = failed or bool(result["faults"])

    # DFE LOOP
    # One row for each tile, its worst subchannel.
    dfe = next(result for result in results if (result["mode"], result["corner"]) == ("func", "SS"))
    worst = {}
    misses = []
    for words in dfe["loops"]:
        values = [number(word) for word in words[2:5]]
        if len(words) != 7 or None in values:
            misses.append(f"DFE loop of {' '.join(words[:2])}: no timed path ({' '.join(words[2:])})")
            continue
        tile, subchannel, _, _, _, start_point, end_point = words
        slack, arrival, required = values
        if tile not in worst or slack < worst[tile]["slack"]:
            worst[tile] = {"tile": tile, "subchannel": subchannel, "start": start_point, "end": end_point,
                           "arrival": arrival, "required": required, "slack": slack}
    if len(dfe["loops"]) != TILES * SUBCHANNELS or len(worst) != TILES:
        misses.append(f"{len(dfe['loops'])} loops found in {len(worst)} tiles, not {SUBCHANNELS} in each of {TILES}")

    rows = sorted(worst.values(), key=lambda row: int("".join(filter(str.isdigit, row["tile"].split("]")[0])) or 0))
    table = [("tile", "subchannel", "start point", "end point", "arrival (ns)", "required (ns)", "slack (ns)")]
    table += [(row["tile"], row["subchannel"], row["start"], row["end"], f"{row['arrival']:.4f}",
               f"{row['required']:.4f}", f"{row['slack']:.4f}") for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    report = ["DFE decision loop setup slack at SS (0.63 V, 100 C), func mode, from flat timing of rxdsp_top with "
              f"its {TILES} tiles on extracted parasitics.",
              f"Each row is the worst of the tile's {SUBCHANNELS} subchannel loops, each timed from its last decision "
              "register back into the same register.",
              ""]
    for line in table:
        cells = [text.ljust(width) if column in (0, 2, 3) else text.rjust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        report.append("  ".join(cells).rstrip())
    report.append("")
    if rows:
        low = min(rows, key=lambda row: row["slack"])
        high = max(rows, key=lambda row: row["slack"])
        if low["slack"] == high["slack"]:
            report.append(f"Every tile has the same slack, {low['slack']:.4f} ns. The loop starts and ends at one "
                          "register, so its clock latency cancels, and the tiles share one netlist and one extraction.")
        else:
            report.append(f"Worst slack {low['slack']:.4f} ns in {low['tile']}, best {high['slack']:.4f} ns in "
                          f"{high['tile']}.")
        late = [row["tile"] for row in rows if row["slack"] < 0]
        if late:
            report.append(f"{len(late)} of {len(rows)} tiles miss the cycle: {', '.join(late)}.")
    report.extend(misses)
    failed = failed or bool(misses) or any(row["slack"] < 0 for row in rows)

    lines.append("")
    lines.extend(report)

    # ADC CAPTURE AND CHANGED PATHS
    # Setup at SS and hold at FF in the functional mode
    by_corner = {result["corner"]: result for result in results if result["mode"] == "func"}
    capture = [by_corner[corner]["figures"].get("adc_capture") for corner in CORNERS]
    lines.append("")
    if None in capture or any(len(words) != 3 or number(words[1 + index]) is None
                              for index, words in enumerate(capture)):
        lines.append(f"ADC capture registers: a slack is missing ({capture})")
        failed = True
    else:
        setup, hold = number(capture[0][1]), number(capture[1][2])
        lines.append(f"ADC capture registers ({capture[0][0]}): setup {setup:.4f} ns at SS, hold {hold:.4f} ns at FF")
        failed = failed or setup < 0 or hold < 0
    if PINS:
        listed = [line.split() for line in PINS.read_text().splitlines() if line.strip()]
        setup_rows = {tuple(words[:3]): words[3] for words in by_corner["SS"]["pins"] if len(words) >= 4}
        hold_rows = {tuple(words[:3]): words[4] if len(words) >= 5 else "missing" for words in by_corner["FF"]["pins"]}
        table = ["Changed paths, functional mode: setup at SS and hold at FF (ns)",
                 f"{'lane':>4}  {'role':6}  {'setup':>8}  {'hold':>8}  pin"]
        worst = {}
        for words in listed:
            key = tuple(words[:3])
            setup, hold = number(setup_rows.get(key)), number(hold_rows.get(key))
            if setup is None or hold is None:
                table.append(f"{key[0]:>4}  {key[1]:6}  {'missing':>8}  {'missing':>8}  {key[2]}")
                failed = True
                continue
            table.append(f"{key[0]:>4}  {key[1]:6}  {setup:8.4f}  {hold:8.4f}  {key[2]}")
            low = worst.setdefault(key[1], [setup, hold])
            low[0], low[1] = min(low[0], setup), min(low[1], hold)
            failed = failed or setup < 0 or hold < 0
        (out / "changed_paths.txt").write_text("\n".join([generator] + table) + "\n")
        for role, (setup, hold) in sorted(worst.items()):
            lines.append(f"changed paths, {role}: worst setup {setup:.4f} ns at SS, worst hold {hold:.4f} ns at FF")
        lines.append(f"{len(listed)} changed-path pins, table in {out / 'changed_paths.txt'}")

    # A report is written only from a complete session, so that a partial table never stands for the block.
    if not dfe["faults"] and not misses:
        dfe_report.write_text("\n".join([generator] + report) + "\n")
        print(f"DFE loop report {dfe_report}")

    lines.append("")
    lines.append(f"run time {(time.monotonic() - start) / 60:.1f} minutes")
    lines.append("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
