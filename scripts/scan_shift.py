#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import sys
from pathlib import Path

import cell_models
import simulation

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"tile": ROOT / "tests/scan/scan_shift_tile_tb.sv", "top": ROOT / "tests/scan/scan_shift_top_tb.sv"}
TOPS = {"tile": "rxdsp_tile", "top": "rxdsp_top"}
CHAINS = {"tile": 8, "top": 9}
TILE_CHAINS = 8
TILES = 16
MARGIN = 128

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
LOCKUP = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=#]")


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def read_netlist(path):
    tokens = TOKEN.findall(Path(path).read_text())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in ("input", "output", "inout", "wire"):
                declare(module, statement)
            elif statement[0] == "assign":
                raise SystemExit(f"scan shift: {path} has an assign statement, which this reader does not follow")
            elif len(statement) > 2:
                module.instances.append(instance(module, statement))
        position += 1
    return modules


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def declare(module, statement):
    rest = statement[1:]
    bits = None
    if rest and rest[0] == "[":
        bits = bit_range(int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        module.widths[name] = bits
        if statement[0] != "wire":
            module.ports[name] = statement[0]


# Bits of a connection, most significant first, as net names.
def expression(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        parts, depth, current = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token == "{"
            depth -= token == "}"
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in expression(module, part)]
    name = tokens[0]
    if "'" in name:
        return ["constant"] * int(name.split("'")[0])
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        return [f"{name}[{bit}]" for bit in bit_range(int(tokens[2]), int(tokens[4]))]
    bits = module.widths.get(name)
    if bits is None:
        return [name]
    return [f"{name}[{bit}]" for bit in bits]


def instance(module, statement):
    master, name = statement[0], statement[1]
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] != ".":
            position += 1
            continue
        depth, end = 0, position + 2
        while True:
            depth += statement[end] == "("
            depth -= statement[end] == ")"
            if depth == 0:
                break
            end += 1
        pins[statement[position + 1]] = expression(module, statement[position + 3:end])
        position = end + 1
    return master, name, pins


# CHAIN TRACING

class Level:
    def __init__(self, module, outputs, blocks):
        self.blocks = blocks
        self.readers = {}
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            block = blocks.get(master)
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if block is not None:
                        reading = block["module"].ports[pin] == "input"
                        bit = len(bits) - 1 - index
                    else:
                        reading = pin not in outputs.get(master, ())
                        bit = 0
                    if reading and net != "constant":
                        self.readers.setdefault(net, []).append((name, pin, bit))
        self.output_ports = {net for port, kind in module.ports.items() if kind == "output"
                             for net in expression(module, [port])}

    def pin_net(self, name, pin, bit=0):
        bits = self.instances[name][1].get(pin, [])
        return bits[len(bits) - 1 - bit] if len(bits) > bit else None

    # Scan elements that a net reaches through buffers and inverters, each with the inversion on the way.
    def next_elements(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.output_ports and current.startswith("scan_out["):
                found.append(("port", current, parity))
            for name, pin, bit in self.readers.get(current, []):
                master = self.instances[name][0]
                if master in self.blocks:
                    if pin == "scan_in":
                        found.append(("block", (name, bit), parity))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", name, parity))
                elif LOCKUP.match(master):
                    found.append(("latch", name, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.pin_net(name, "Y")
                    if output:
                        pending.append((output, parity ^ bool(INVERTER.match(master))))
        return found

    def trace(self, chain):
        result = {"flops": 0, "own_flops": 0, "latches": 0, "parity": 0, "blocks": [], "members": [],
                  "end": None, "fault": None}
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = self.next_elements(net)
            if not found:
                result["fault"] = f"cut after {result['flops']} flops: net {net} reaches no scan element"
                return result
            if len(found) > 1:
                names = ", ".join(str(element) for _, element, _ in found[:3])
                result["fault"] = f"net {net} reaches {len(found)} scan elements ({names})"
                return result
            kind, element, parity = found[0]
            result["parity"] ^= parity
            if kind == "port":
                result["end"] = element
                return result
            if kind != "block" and element in visited:
                result["fault"] = f"loop at {element}"
                return result
            visited.add(element)
            if kind == "flop":
                result["flops"] += 1
                result["own_flops"] += 1
                result["parity"] ^= 1
                result["members"].append(element)
                net = self.pin_net(element, "QN")
            elif kind == "latch":
                result["latches"] += 1
                net = self.pin_net(element, "Q")
            else:
                name, bit = element
                block_chain = self.blocks[self.instances[name][0]]["chains"][bit]
                if block_chain["fault"] or block_chain["end"] != f"scan_out[{bit}]":
                    result["fault"] = f"crosses {name}, whose chain {bit} is faulty"
                    return result
                result["flops"] += block_chain["flops"]
                result["latches"] += block_chain["latches"]
                result["parity"] ^= block_chain["parity"]
                result["blocks"].append(element)
                net = self.pin_net(name, "scan_out", bit)
            if net is None:
                result["fault"] = f"{element} drives no net"
                return result


def lane_number(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


def trace_level(level, module, outputs, blocks):
    tracer = Level(module, outputs, blocks)
    traced = [tracer.trace(chain) for chain in range(CHAINS[level])]
    faults = []
    for chain, result in enumerate(traced):
        if result["fault"]:
            faults.append(f"chain {chain}: {result['fault']}")
        elif result["end"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {result['end']}")
        if level == "top" and chain < TILE_CHAINS:
            names = [name for name, bit in result["blocks"]]
            if len(set(names)) != TILES or len(names) != TILES or any(bit != chain for _, bit in result["blocks"]):
                faults.append(f"chain {chain}: passes {len(set(names))} tiles in {len(names)} crossings, "
                              f"not each of the {TILES} once on its own chain")
            if not result["fault"]:
                result["lane_order"] = [lane_number(name) for name in names] == list(range(TILES))

    scan_flops = {name for master, name, pins in module.instances if SCAN_FLOP.match(master)}
    plain_flops = [name for master, name, pins in module.instances if PLAIN_FLOP.match(master)]
    chained = [name for result in traced for name in result["members"]]
    missing = scan_flops - set(chained)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    if len(chained) != len(set(chained)):
        faults.append("a scan flop sits on two chains")
    return {"chains": traced, "faults": faults, "scan_flops": len(scan_flops), "plain_flops": len(plain_flops)}


# SHIFT

def prbs(length, seed):
    state = random.Random(seed).getrandbits(31) | 1
    bits = []
    for _ in range(length):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def read_outputs(log, chains, cycles):
    outputs = [[None] * cycles for _ in range(chains)]
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN" and words[1].isdigit() and int(words[1]) < cycles:
            cycle, bits = int(words[1]), words[2].lower()
            for chain in range(min(chains, len(bits))):
                outputs[chain][cycle] = bits[len(bits) - 1 - chain]
    return outputs


# The shortest delay after which the output repeats the input to the end, in either polarity.
def measure(pattern, output, window):
    cycles = len(pattern)
    for delay in range(cycles - window + 1):
        for polarity in (0, 1):
            if all(output[cycle] == str(pattern[cycle - delay] ^ polarity) for cycle in range(delay, cycles)):
                return delay, polarity
    return None, None


def shift(level, traced, command, sources, work, timeout):
    chains = len(traced["chains"])
    cycles = 2 * max(result["flops"] for result in traced["chains"]) + MARGIN
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "chains.txt").write_text("".join(f"{chain} {position} {name}\n"
                                             for chain, result in enumerate(traced["chains"])
                                             for position, name in enumerate(result["members"])))
    patterns = [prbs(cycles, 100 * chains + chain) for chain in range(chains)]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n"
                                    for cycle in range(cycles)))

    status, seconds, log = simulation.run(command, sources + [BENCHES[level]], f"scan_shift_{level}_tb", work,
                                          f"+cycles={cycles} +pattern={pattern_file}", timeout)
    print(f"{level}: {cycles} shift cycles at 100 MHz, {seconds:.0f} s, simulator exit {status}, log {log}")
    failed = status != 0
    outputs = read_outputs(log, chains, cycles)

    print(f"{level}: chain  measured  expected  own flops  tile flops  tiles  latches  polarity")
    for chain, result in enumerate(traced["chains"]):
        delay, polarity = measure(patterns[chain], outputs[chain], MARGIN)
        notes = []
        if delay is None:
            notes.append("pattern never seen")
        elif delay != result["flops"]:
            notes.append("length differs")
        elif polarity != result["parity"]:
            notes.append("polarity differs from the netlist")
        failed = failed or bool(notes)
        if not result.get("lane_order", True):
            notes.append("tiles out of lane order")
        measured = "-" if delay is None else str(delay)
        sense = "-" if polarity is None else ("inverted" if polarity else "true")
        print(f"{level}: {chain:5d}  {measured:>8}  {result['flops']:8d}  {result['own_flops']:9d}  "
              f"{result['flops'] - result['own_flops']:10d}  {len(result['blocks']):5d}  {result['latches']:7d}  "
              f"{sense:>8}  {', '.join(notes)}")
    return failed


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/tile/place.v")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/top/place.v")
    parser.add_argument("--levels", default="tile,top")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ownchecks/scan")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {work} and {args} in place of its inputs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    args = parser.parse_args()

    levels = args.levels.split(",")
    args.out.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    # Each run works on its own copy, since the flow may rewrite the netlists meanwhile.
    netlists = {"tile": args.tile_netlist, "top": args.top_netlist}
    copies = {}
    for level in ["tile"] + (["top"] if "top" in levels else []):
        if not netlists[level].is_file():
            print(f"scan shift: the {level} netlist {netlists[level]} is missing")
            print("SCAN SHIFT FAIL")
            return 1
        copies[level] = args.out / f"{level}.v"
        shutil.copyfile(netlists[level], copies[level])

    # CELL MODELS
    sources, reference = simulation.cell_sources(args.out)
    outputs = {}
    for name, cell in reference.items():
        for flavour in cell_models.FLAVOURS:
            twin = cell_models.SUFFIX.sub(f"_ASAP7_75t_{flavour}", name)
            outputs[twin] = {pin for pin, direction in cell["pins"] if direction == "output"}

    # STRUCTURE
    tile_module = read_netlist(copies["tile"])[TOPS["tile"]]
    structure = {"tile": trace_level("tile", tile_module, outputs, {})}
    if "top" in levels:
        blocks = {TOPS["tile"]: {"module": tile_module, "chains": structure["tile"]["chains"]}}
        top_module = read_netlist(copies["top"])[TOPS["top"]]
        structure["top"] = trace_level("top", top_module, outputs, blocks)

    # SIMULATION
    failed = []
    for level in levels:
        traced = structure[level]
        print(f"{level}: {traced['scan_flops']} scan flops, {traced['plain_flops']} flops without scan, "
              f"netlist {netlists[level]}")
        for fault in traced["faults"]:
            print(f"{level}: {fault}")
        if traced["faults"]:
            failed.append(level)
        netlist_sources = sources + [copies["tile"]] + ([copies["top"]] if level == "top" else [])
        if shift(level, traced, args.simulator, netlist_sources, args.out / level, args.timeout):
            failed.append(level)

    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
