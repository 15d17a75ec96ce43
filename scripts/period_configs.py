#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN_LINE = re.compile(r'^design\s*=\s*"([^"]+)"\s*$', re.M)
CORE_CLOCK = "clk_core"


# Copies of a sign-off configuration and its design description that differ only in clk_core's period,
# so that the bench and the gate-level runs are made at another core period. The configurations in
# signoff/ and the design descriptions in designs/ are left as they are.
def write_copy(config, period, out):
    text = config.read_text()
    found = DESIGN_LINE.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{config}: expected one design line, found {len(found)}")
    design = json.loads((ROOT / found[0]).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"{found[0]}: no single {CORE_CLOCK} clock")
    clocks[0]["period_ns"] = float(period)

    stem = f"{config.stem}_{period.replace('.', '_')}"
    design_copy = out / f"{stem}.json"
    design_copy.write_text(json.dumps(design, indent=2) + "\n")
    config_copy = out / f"{stem}.toml"
    config_copy.write_text(DESIGN_LINE.sub(f'design = "{design_copy.relative_to(ROOT)}"', text))
    return config_copy


def main():
    parser = argparse.ArgumentParser(description="Sign-off configurations at other core periods.")
    parser.add_argument("configs", nargs="+", type=Path)
    parser.add_argument("--periods", required=True, help="clk_core periods in ns, separated by spaces")
    parser.add_argument("--out", type=Path, required=True, help="folder, relative to the project's root")
    args = parser.parse_args()

    # The build folder may be a link, so paths are kept as given and not resolved.
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for config in args.configs:
        for period in args.periods.split():
            print(write_copy(ROOT / config, period, out).relative_to(ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
