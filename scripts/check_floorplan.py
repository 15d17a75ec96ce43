#!/usr/bin/env python3
"""Hold a placed tile or top to the plan's floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

BUFFERS = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL)")
LOCKUP = re.compile(r"^DLL")


# PARSING

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / self.unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        self.rows = [(float(x) / self.unit, float(y) / self.unit, int(count), float(step) / self.unit)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
        self.components = {}
        for entry in statements(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
            location = (float(place.group(2)) / self.unit, float(place.group(3)) / self.unit, place.group(4)) if place else None
            self.components[unescape(words[1])] = (words[2], location)
        self.pins = {}
        for entry in statements(text, "PINS"):
            if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
                continue
            name = unescape(entry.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", entry)
            if layer and place:
                self.pins[name] = (layer.group(1), float(place.group(2)) / self.unit, float(place.group(3)) / self.unit)
            else:
                self.pins[name] = (None, None, None)
        self.nets = {}
        self.net_of = {}
        for entry in statements(text, "NETS"):
            name = unescape(entry.split()[1])
            ends = [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
            self.nets[name] = ends
            for end in ends:
                self.net_of[end] = name
        self.blockages = [(layer, [float(v) / self.unit for v in coords])
                          for layer, *coords in re.findall(r"- LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.failures += not passed


def side_of(layout, x, y, margin=0.5):
    x0, y0, x1, y1 = layout.die
    if y <= y0 + margin:
        return "south"
    if y >= y1 - margin:
        return "north"
    if x <= x0 + margin:
        return "west"
    if x >= x1 - margin:
        return "east"
    return "inside"


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(report, layout, pattern, side, layer, name):
    pins = {pin: place for pin, place in layout.pins.items() if re.fullmatch(pattern, pin)}
    wrong = [pin for pin, (pin_layer, x, y) in pins.items() if pin_layer != layer or x is None or side_of(layout, x, y) != side]
    report.item(f"pins/{name}", bool(pins) and not wrong,
                f"{len(pins)} pins, {len(wrong)} not on the {side} edge on {layer}" + (f" ({', '.join(sorted(wrong)[:4])})" if wrong else ""))
    return pins


def reach(layout, net):
    """Chain inputs and ports that a net reaches, through buffers and inverters."""
    found, ports, nets = [], [], [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in layout.nets:
            continue
        seen.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                ports.append(pin)
                continue
            master = layout.components[instance][0]
            if pin == "SI" or (LOCKUP.match(master) and pin == "D") or (master == "rxdsp_tile" and pin.startswith("scan_in")):
                found.append((instance, master, pin))
            elif BUFFERS.match(master) and pin == "A":
                nets.append(layout.net_of.get((instance, "Y")))
    return found, ports


def trace_chain(layout, start):
    """The cells of one chain from a scan input port to its scan output port."""
    elements = []
    net = layout.net_of.get(("PIN", start))
    while net:
        found, ports = reach(layout, net)
        ports = [port for port in ports if port != start]
        if not found:
            return elements, ports[0] if len(ports) == 1 else None
        if len(found) != 1 or len(elements) > 100000:
            return elements, None
        instance, master, pin = found[0]
        elements.append(found[0])
        if master == "rxdsp_tile":
            net = layout.net_of.get((instance, pin.replace("scan_in", "scan_out")))
        else:
            net = layout.net_of.get((instance, "QN")) or layout.net_of.get((instance, "Q"))
    return elements, None


def check_chains(report, layout, count, tiles):
    masters = [master for master, _ in layout.components.values()]
    plain = [name for name, (master, _) in layout.components.items() if PLAIN_FLOP.match(master)]
    report.item("scan/flops", not plain, f"{sum(bool(SCAN_FLOP.match(m)) for m in masters)} scan flops, {len(plain)} flops without scan")
    on_chain = {}
    lengths = []
    for chain in range(count):
        elements, end = trace_chain(layout, f"scan_in[{chain}]")
        flops = [instance for instance, master, _ in elements if SCAN_FLOP.match(master)]
        for instance in flops:
            on_chain[instance] = on_chain.get(instance, 0) + 1
        lengths.append(len(flops))
        last = elements[-1][1] if elements else ""
        report.item(f"scan/chain{chain}/end", end == f"scan_out[{chain}]" and bool(LOCKUP.match(last)),
                    f"{len(flops)} scan flops, ends at {end} after {last or 'nothing'}")
        if tiles:
            order = [instance for instance, master, _ in elements if master == "rxdsp_tile"]
            report.item(f"scan/chain{chain}/tiles", order == tiles if chain < 8 else not order,
                        f"passes {len(order)} tiles" + (" in lane order" if order == tiles else ""))
    scan = [name for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master)]
    missing = [name for name in scan if on_chain.get(name) != 1]
    report.item("scan/coverage", not missing, f"{len(scan) - len(missing)} of {len(scan)} scan flops on exactly one chain")
    own = [length for length in lengths[:8]]
    report.item("scan/balance", max(own) - min(own) <= max(4, max(own) // 50), f"chain lengths {min(own)} to {max(own)}")


def setting(path, pattern):
    match = re.search(pattern, Path(path).read_text(), re.M)
    return match.group(1) if match else None


def check_tile(report, layout, sizes, flow):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.item("outline/aspect", 0.72 <= width / height <= 0.82, f"{width:.3f} x {height:.3f} um, width {width / height:.3f} of height (plan 0.77)")
    core = sum(count * step * 0.27 for _, _, count, step in layout.rows)
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values() if master in sizes and not master.startswith("FILLER"))
    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    report.item("outline/cells", not unknown, f"{len(layout.components)} cells" + (f", no size for {unknown[:3]}" if unknown else ""))
    target = setting(flow / "Makefile", r"^export TILE_UTILIZATION \?= (\S+)")
    report.item("outline/utilization", target == "0.60" and 0.55 <= area / core <= 0.72,
                f"floorplan setting {target}, placed {100 * area / core:.1f}% of the core")
    check_pins(report, layout, r"adc_data\[\d+\]", "south", "M5", "adc")
    adc = sorted((bit_of(pin), x) for pin, (_, x, _) in layout.pins.items() if pin.startswith("adc_data[") and x is not None)
    report.item("pins/adc_order", all(a[1] < b[1] for a, b in zip(adc, adc[1:])), "adc_data pins in wire order from west to east")
    check_pins(report, layout, r"(rx_\w+|cfg_\w+)(\[\d+\])?|rst_n|clk_core|scan_en", "north", "M5", "north")
    clock = layout.pins.get("clk_core", (None, None, None))[1]
    report.item("pins/clock_centre", clock is not None and abs(clock - (x0 + x1) / 2) <= 0.05 * width, f"clk_core at x = {clock}")
    check_pins(report, layout, r"scan_in\[\d+\]", "west", "M4", "scan_in")
    check_pins(report, layout, r"scan_out\[\d+\]", "east", "M4", "scan_out")
    top_layer = setting(flow / "flow/tile/setup.tcl", r"set_routing_layers -signal M\d+-(M\d+)")
    high = [pin for pin, (layer, _, _) in layout.pins.items() if layer and int(layer[1:]) > 5]
    report.item("layers", top_layer == "M5" and not high, f"signals route up to {top_layer}, {len(high)} pins above M5")
    check_chains(report, layout, 8, None)


def check_top(report, layout, sizes, flow):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.item("outline/aspect", 11.0 <= width / height <= 13.0, f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1 (plan 12:1)")
    tiles = sorted(((bit_of(name.split(".")[0]), name, place) for name, (master, place) in layout.components.items() if master == "rxdsp_tile"))
    report.item("tiles/count", len(tiles) == 16, f"{len(tiles)} tiles")
    tile_width, tile_height = sizes["rxdsp_tile"]
    xs = [place[0] for _, _, place in tiles]
    report.item("tiles/row", len({place[1] for _, _, place in tiles}) == 1 and xs == sorted(xs),
                "one row, in lane order from west to east" if xs == sorted(xs) else "not in lane order")
    report.item("tiles/orientation", all(place[2] == "N" for _, _, place in tiles), "all R0")
    gaps = [b - a - tile_width for a, b in zip(xs, xs[1:])]
    report.item("tiles/channels", gaps and max(gaps) <= 10.0, f"channels {min(gaps):.3f} to {max(gaps):.3f} um (at most 10)")
    south = tiles[0][2][1] - y0
    north = y1 - tiles[0][2][1] - tile_height
    report.item("bands", south >= 3.0 and north >= 8.0, f"south band {south:.2f} um, north band {north:.2f} um")
    check_pins(report, layout, r"adc_data\[\d+\]", "south", "M5", "adc")
    below = [pin for pin, (_, x, _) in layout.pins.items() if pin.startswith("adc_data[")
             and not (xs[bit_of(pin) // 96] <= x <= xs[bit_of(pin) // 96] + tile_width)]
    report.item("pins/adc_lanes", not below, f"{len(below)} adc_data pins outside their tile's span")
    check_pins(report, layout, r"link_data\[\d+\]", "north", "M5", "link")
    above = [pin for pin, (_, x, _) in layout.pins.items() if pin.startswith("link_data[")
             and not (xs[bit_of(pin) // 12] - 10.0 <= x <= xs[bit_of(pin) // 12] + tile_width + 10.0)]
    report.item("pins/link_lanes", not above, f"{len(above)} link_data pins away from their lane")
    central = [pin for pin in layout.pins if re.match(r"ahb_|clk_|rst_|link_standby|link_valid", pin)]
    far = [pin for pin in central if layout.pins[pin][1] is None or side_of(layout, layout.pins[pin][1], layout.pins[pin][2]) != "north"
           or abs(layout.pins[pin][1] - (x0 + x1) / 2) > 0.15 * width]
    report.item("pins/centre", central and not far, f"{len(central)} AHB, clock, reset and standby pins, {len(far)} away from the middle of the north edge")
    for layer in ("M2", "M3", "M4", "M5"):
        covered = sum(1 for _, name, (x, y, _) in tiles if any(
            blocked == layer and box[0] <= x + 0.5 and box[1] <= y + 0.5 and box[2] >= x + tile_width - 0.5 and box[3] >= y + tile_height - 0.5
            for blocked, box in layout.blockages))
        report.item(f"keepout/{layer}", covered == 16, f"{covered} of 16 tiles under a {layer} routing blockage")
    top_layer = setting(flow / "flow/top/setup.tcl", r"set_routing_layers -signal M\d+-(M\d+)")
    report.item("layers", top_layer == "M7", f"signals route up to {top_layer}")
    check_chains(report, layout, 9, [name for _, name, _ in tiles])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", default="build/tile/views/rxdsp_tile.lef")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    layout = Layout(args.def_file)
    cell_lefs = os.environ.get("CELL_LEFS", "").split()
    if not cell_lefs:
        sys.exit("CELL_LEFS is not set; run this from make")
    sizes = read_sizes(cell_lefs + ([args.tile_lef] if args.level == "top" else []))
    report = Report()
    (check_tile if args.level == "tile" else check_top)(report, layout, sizes, Path(args.root))
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
