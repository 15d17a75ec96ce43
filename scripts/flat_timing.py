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
TILES = 16
SUBCHANNELS = 3


def session(mode, corner, layout, folder, timeout):
    prefix = folder / f"{mode}_{corner}"
    environment = {
        **extracted.design_environment(layout, corner, MODES[mode]),
        "FLAT_OUT": str(prefix),
        "FLAT_DFE": "1" if (mode, corner) == ("func", "SS") else "0",
    }
    log = prefix.with_suffix(".log")
    status, seconds = extracted.sta(extracted.SCRIPTS / "flat_timing.tcl", log, timeout, environment)
    figures = {}
    loops = []
    for words in extracted.tagged(log, "FLAT"):
        if words[0] == "dfe_loop":
            loops.append(words[1:])
        elif len(words) == 2:
            figures[words[0]] = words[1]
    faults = extracted.design_faults(log, TILES)
    if status != 0:
        faults.append(f"sta exit {status}")
    if "done" not in [words[0] for words in extracted.tagged(log, "FLAT")]:
        faults.append("the session did not finish")
    return {"mode": mode, "corner": corner, "figures": figures, "loops": loops, "faults": faults,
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
    loops = next(result["loops"] for result in results if (result["mode"], result["corner"]) == ("func", "SS"))
    worst = {}
    for tile, subchannel, slack, *arrival in loops:
        value = number(slack)
        if value is None:
            lines.append(f"  DFE loop of {tile} subchannel {subchannel}: no timed path")
            failed = True
            continue
        if tile not in worst or value < worst[tile][0]:
            worst[tile] = (value, subchannel, number(arrival[0]) if arrival else None)
    lines.append("")
    lines.append("DFE loop setup slack at SS, func mode, worst subchannel of each tile")
    lines.append("tile               slack (ns)  subchannel  data arrival (ns)")
    for tile in sorted(worst, key=lambda name: int("".join(filter(str.isdigit, name.split("]")[0])) or 0)):
        slack, subchannel, arrival = worst[tile]
        lines.append(f"{tile:18s} {slack:10.4f}  {subchannel:>10}  {arrival:17.4f}")
        failed = failed or slack < 0
    if len(worst) != TILES or len(loops) != TILES * SUBCHANNELS:
        lines.append(f"  {len(loops)} loops found in {len(worst)} tiles, not {SUBCHANNELS} in each of {TILES}")
        failed = True
    elif worst:
        lines.append(f"worst {min(value[0] for value in worst.values()):.4f} ns, "
                     f"best {max(value[0] for value in worst.values()):.4f} ns")

    lines.append("")
    lines.append(f"run time {(time.monotonic() - start) / 60:.1f} minutes")
    lines.append("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
