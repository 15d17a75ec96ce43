#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

import simulation

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"tile": "designs/rxdsp_tile.json", "top": "designs/rxdsp_top.json"}
BENCHES = {"tile": ROOT / "tests/xstate/xstate_tile_tb.sv", "top": ROOT / "tests/xstate/xstate_top_tb.sv"}
SIGNALS = {"tile": ["rx_data", "rx_error", "cfg_ack", "cfg_rdata"],
           "top": ["link_valid", "link_standby_ack", "scan_out", "link_data", "ahb_hreadyout", "ahb_hresp"]}
TRANSFERS = 7
RESULT = re.compile(r"^XSTATE (\w+) checked=(\d+) unknown=(\d+) first_ns=(\S+)$")
LINK = re.compile(r"^XSTATE link_valid_cycle=(-?\d+) transfers=(\d+)$")
START = re.compile(r"^XSTATE start_unknown=(\d+)$")
CLOCKS = re.compile(r"^XSTATE clk_core (\S+) ns")


# A design file given in place of the project's own names its sources from the project's root.
OWN_DESIGNS = dict(DESIGNS)


def rtl_files(level, source_root):
    design = json.loads((ROOT / DESIGNS[level]).read_text())
    base = source_root if DESIGNS[level] == OWN_DESIGNS[level] else ROOT
    return [base / name for name in design["files"]]


def check_level(level, command, sources, source_root, work, cycles, period_ns, clocks, timeout):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = rtl_files(level, source_root)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"{level}: missing sources {', '.join(missing)}")
        return False

    status, seconds, log = simulation.run(command, sources + files + [BENCHES[level]], f"xstate_{level}_tb", work,
                                          f"+cycles={cycles} {clocks}", timeout)
    print(f"{level}: {cycles} core cycles after reset, {seconds:.0f} s, simulator exit {status}, log {log}")
    passed = status == 0
    results = {}
    link = None
    start_unknown = None
    applied_ns = None
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if match := RESULT.match(line.strip()):
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif match := LINK.match(line.strip()):
            link = (int(match.group(1)), int(match.group(2)))
        elif match := START.match(line.strip()):
            start_unknown = match.group(1) == "1"
        elif match := CLOCKS.match(line.strip()):
            applied_ns = float(match.group(1))
        elif line.strip() == "XSTATE DONE":
            done = True
    if not done:
        print(f"{level}: the bench did not finish")
        passed = False
    if applied_ns is None or abs(applied_ns - period_ns) > 0.0005:
        print(f"{level}: the bench ran clk_core at {applied_ns} ns, not the {period_ns} ns asked for")
        passed = False
    if start_unknown is False:
        print(f"{level}: the outputs were known before reset, so the run did not start from unknown registers")
    passed = passed and bool(start_unknown)

    print(f"{level}: output             checked  unknown  first unknown (ns)")
    for name in SIGNALS[level]:
        checked, unknown, first = results.get(name, (0, 0, -1.0))
        note = ""
        if checked == 0:
            note = "never checked"
        elif unknown:
            note = "unknown after reset"
        passed = passed and not note
        first_text = f"{first:.3f}" if first >= 0 else "-"
        print(f"{level}: {name:17s}  {checked:7d}  {unknown:7d}  {first_text:>18}  {note}")

    if level == "top":
        if link is None or link[0] < 0:
            print("top: link_valid never rose, so link_data went unchecked")
            passed = False
        else:
            print(f"top: link_valid rose {link[0]} core cycles after the core reset ended")
        if link is None or link[1] != TRANSFERS:
            print(f"top: {0 if link is None else link[1]} of {TRANSFERS} AHB transfers completed")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from unknown registers through reset.")
    parser.add_argument("--levels", default="tile,top")
    parser.add_argument("--source-root", type=Path, default=ROOT, help="folder that holds the rtl/ tree")
    parser.add_argument("--top-design", default=DESIGNS["top"],
                        help="the top's design file, whose sources are named from the project's root")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ownchecks/xstate")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {work} and {args} in place of its inputs")
    parser.add_argument("--cycles", type=int, default=1500, help="core cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    parser.add_argument("--period-ns", type=float, default=0.889, help="clk_core period")
    parser.add_argument("--fabric-ns", type=float, default=2.5, help="clk_fabric period")
    args = parser.parse_args()
    DESIGNS["top"] = args.top_design
    clocks = f"+period_ns={args.period_ns} +fabric_ns={args.fabric_ns}"

    args.out.mkdir(parents=True, exist_ok=True)
    sources, _ = simulation.cell_sources(args.out)
    failed = [level for level in args.levels.split(",")
              if not check_level(level, args.simulator, sources, args.source_root.resolve(), args.out / level,
                                 args.cycles, args.period_ns, clocks, args.timeout)]

    print("XSTATE FAIL" if failed else "XSTATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
