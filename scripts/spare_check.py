#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

KINDS = ("logic", "select", "inverter_buffer", "tie")
ROLES = ("nand2", "nor2", "nand3", "xor2", "ao22", "aoi22", "oa21", "ao21", "inv", "buf", "flop", "tiehi", "tielo", "hold")
SERVICES = ("level", "domain")

SPARE_NAME = re.compile(r"(?:^|[./])spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
SPARE_LIKE = re.compile(r"(?:^|[./])spare_[^./]*$")
LOGIC = re.compile(r"^(NAND|NOR|XOR|XNOR)")
SELECT = re.compile(r"^(AO|OA)")
INVERTER_BUFFER = re.compile(r"^(INV|BUF)")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD_TIE = re.compile(r"^TIELO")
SPARE_FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(SDFH|DFF)")
CHAIN_CELL = re.compile(r"^(SDF|DFF|DLL)")
LOCKUP = re.compile(r"^DLL")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
GATE_CLASS = re.compile(r"(?:^|[./])([^./]+)[./]u_icg$")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
COUNTED_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO",
                     "WEIGHT", "REGION", "PROPERTY"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
               "LAYER", "POLYGON", "VIA", "COVER", "FIXED", "PLACED", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
               "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
NET_OPTIONS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN",
               "ESTCAP", "WEIGHT", "USE", "SOURCE", "PROPERTY", "COVER", "FIXED", "ROUTED", "NOSHIELD"}
WIRING = {"(", "+", "NEW", ";"}
CONTINUATIONS = {"COMPONENTS": {"+", ";"}, "PINS": {"+", ";"}, "NETS": WIRING, "SPECIALNETS": WIRING}
TOKEN = re.compile(r'"[^"]*"|\S+')


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def number_in(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block = False
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    macros = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"LEF {path}: no such file")
        macro = None
        pin = None
        statements = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            statements += 1
            where = f"LEF {path} line {number}"
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION":
                    if len(words) < 2:
                        raise CheckError(f"{where}: DIRECTION without a value")
                    macro.pins[pin] = words[1]
                continue
            if words[0] == "PIN":
                if len(words) != 2:
                    raise CheckError(f"{where}: unparsed PIN line '{line.strip()}'")
                pin = words[1]
                macro.pins[pin] = None
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{where}: unparsed SIZE line '{line.strip()}'")
                macro.size = (number_in(words[1], where), number_in(words[3], where))
            elif words[0] == "CLASS":
                macro.block = len(words) > 1 and words[1] == "BLOCK"
            elif words[0] == "END" and words[1:] == [macro.name]:
                if macro.size is None:
                    raise CheckError(f"{where}: macro {macro.name} has no SIZE")
                macros.setdefault(macro.name, macro)
                macro = None
        if macro is not None or pin is not None:
            raise CheckError(f"LEF {path}: ends inside macro {macro.name}")
        if not statements:
            raise CheckError(f"LEF {path}: empty")
    return macros


# DEF

class Component:
    def __init__(self, name, master, place):
        self.name = name
        self.master = master
        self.place = place


class Design:
    def __init__(self):
        self.name = None
        self.unit = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}


def split_options(tokens, known, where):
    options = []
    if tokens and tokens[0] != "+":
        raise CheckError(f"{where}: unparsed '{' '.join(tokens[:6])}'")
    for token in tokens:
        if token == "+":
            options.append(None)
        elif options[-1] is None:
            if token not in known:
                raise CheckError(f"{where}: unknown keyword + {token}")
            options[-1] = (token, [])
        else:
            options[-1][1].append(token)
    if options and options[-1] is None:
        raise CheckError(f"{where}: '+' without a keyword")
    return options


def read_component(design, tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"{where}: unparsed component '{' '.join(tokens[:6])}'")
    place = None
    for keyword, arguments in split_options(tokens[3:], COMPONENT_OPTIONS, where):
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) != 5 or arguments[0] != "(" or arguments[3] != ")" or arguments[4] not in ORIENTATIONS:
                raise CheckError(f"{where}: unparsed location '{' '.join(arguments)}'")
            try:
                place = (int(arguments[1]), int(arguments[2]), arguments[4])
            except ValueError:
                raise CheckError(f"{where}: unparsed location '{' '.join(arguments)}'") from None
        elif keyword == "UNPLACED" and arguments:
            raise CheckError(f"{where}: unparsed '+ UNPLACED {' '.join(arguments)}'")
    design.components[unescape(tokens[1])] = Component(unescape(tokens[1]), tokens[2], place)


def read_pin(design, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"{where}: unparsed pin '{' '.join(tokens[:6])}'")
    net = None
    direction = None
    for keyword, arguments in split_options(tokens[2:], PIN_OPTIONS, where):
        if keyword == "NET":
            if len(arguments) != 1:
                raise CheckError(f"{where}: unparsed '+ NET {' '.join(arguments)}'")
            net = unescape(arguments[0])
        elif keyword == "DIRECTION":
            direction = arguments[0] if arguments else None
    if net is None:
        raise CheckError(f"{where}: pin {tokens[1]} has no net")
    design.pins[unescape(tokens[1])] = (net, direction)


def read_net(design, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] == "MUSTJOIN":
        raise CheckError(f"{where}: unparsed net '{' '.join(tokens[:6])}'")
    name = unescape(tokens[1])
    ends = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        group = tokens[position:position + 6]
        if len(group) >= 4 and group[3] == ")":
            position += 4
        elif len(group) == 6 and group[3:] == ["+", "SYNTHESIZED", ")"]:
            position += 6
        else:
            raise CheckError(f"{where}: unparsed connection '{' '.join(group)}' in net {name}")
        if group[1] == "*":
            raise CheckError(f"{where}: net {name} connects to every instance, which is not supported")
        ends.append((unescape(group[1]), unescape(group[2])))
    rest = tokens[position:]
    if rest and rest[0] != "+":
        raise CheckError(f"{where}: unparsed '{' '.join(rest[:6])}' in net {name}")
    for index in [index for index, token in enumerate(rest) if token == "+"]:
        if index + 1 >= len(rest) or rest[index + 1] not in NET_OPTIONS:
            raise CheckError(f"{where}: unknown keyword in net {name}: '{' '.join(rest[index:index + 2])}'")
    design.nets[name] = ends
    for end in ends:
        design.net_of[end] = name


READERS = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net}


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"DEF {path}: no such file")
    design = Design()
    found = set()
    section = None
    expected = 0
    count = 0
    statement = []
    start = 0
    finished = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            tokens = TOKEN.findall(line) if '"' in line else line.split()
            comment = next((index for index, token in enumerate(tokens) if token.startswith("#")), None) if "#" in line else None
            if comment is not None:
                tokens = tokens[:comment]
            if statement and tokens and tokens[0] not in CONTINUATIONS.get(section, (tokens[0],)):
                raise CheckError(f"DEF {path} line {number}: unparsed line in {section} '{' '.join(tokens[:6])}'")
            position = 0
            while position < len(tokens):
                if finished:
                    raise CheckError(f"DEF {path} line {number}: text after END DESIGN")
                if not statement:
                    start = number
                    word = tokens[position]
                    if word == "END":
                        name = tokens[position + 1] if position + 1 < len(tokens) else None
                        if name == "DESIGN" and section is None:
                            finished = True
                        elif section is None or name != section:
                            raise CheckError(f"DEF {path} line {number}: unexpected END {name}")
                        elif section in COUNTED_SECTIONS and count != expected:
                            raise CheckError(f"DEF {path}: {section} holds {count} statements, its header says {expected}")
                        else:
                            section = None
                        position += 2
                        continue
                    if section is None and word == "PROPERTYDEFINITIONS":
                        section = word
                        position += 1
                        continue
                try:
                    end = tokens.index(";", position)
                except ValueError:
                    statement.extend(tokens[position:])
                    break
                statement.extend(tokens[position:end])
                position = end + 1
                where = f"DEF {path} line {start}"
                if section is None:
                    keyword = statement[0] if statement else ";"
                    if keyword in COUNTED_SECTIONS:
                        if len(statement) != 2 or not statement[1].isdigit():
                            raise CheckError(f"{where}: unparsed section header '{' '.join(statement)}'")
                        section, expected, count = keyword, int(statement[1]), 0
                        found.add(keyword)
                    elif keyword in SIMPLE_STATEMENTS:
                        if keyword == "UNITS":
                            if len(statement) != 4 or statement[1:3] != ["DISTANCE", "MICRONS"]:
                                raise CheckError(f"{where}: unparsed '{' '.join(statement)}'")
                            design.unit = number_in(statement[3], where)
                        elif keyword == "DESIGN" and len(statement) == 2:
                            design.name = statement[1]
                    else:
                        raise CheckError(f"{where}: unparsed statement '{' '.join(statement[:6])}'")
                elif section in COUNTED_SECTIONS:
                    if not statement or statement[0] != "-":
                        raise CheckError(f"{where}: unparsed statement in {section} '{' '.join(statement[:6])}'")
                    count += 1
                    if section in READERS:
                        READERS[section](design, statement, where)
                statement = []
    if statement or section is not None or not finished:
        place = f"inside {section}" if section else "before END DESIGN"
        raise CheckError(f"DEF {path}: ends {place}, after line {number}")
    if design.unit is None:
        raise CheckError(f"DEF {path}: no UNITS DISTANCE MICRONS")
    for needed in READERS:
        if needed not in found:
            raise CheckError(f"DEF {path}: no {needed} section")
    return design


# CONNECTIVITY

class Level:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        missing = sorted({component.master for component in design.components.values() if component.master not in macros})
        if missing:
            raise CheckError(f"no LEF holds master {', '.join(missing[:5])}" + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
        for net, ends in design.nets.items():
            for instance, pin in ends:
                if instance == "PIN":
                    if pin not in design.pins:
                        raise CheckError(f"net {net} names port {pin}, which PINS does not hold")
                elif instance not in design.components:
                    raise CheckError(f"net {net} names instance {instance}, which COMPONENTS does not hold")
                elif pin not in macros[design.components[instance].master].pins:
                    raise CheckError(f"net {net} names pin {pin} of {instance}, which its master's LEF does not hold")
        self.domains = {}

    def master(self, instance):
        return self.design.components[instance].master

    def drives(self, end):
        instance, pin = end
        if instance == "PIN":
            return self.design.pins[pin][1] == "INPUT"
        return self.macros[self.master(instance)].pins[pin] == "OUTPUT"

    def drivers(self, net):
        return [end for end in self.design.nets.get(net, []) if self.drives(end)]

    def loads(self, net):
        return [end for end in self.design.nets.get(net, []) if not self.drives(end)]

    def centre(self, instance):
        component = self.design.components[instance]
        if component.place is None:
            return None
        x, y, orientation = component.place
        width, height = self.macros[component.master].size
        if orientation in TURNED:
            width, height = height, width
        return (x / self.design.unit + width / 2, y / self.design.unit + height / 2)

    def area(self, instance):
        width, height = self.macros[self.master(instance)].size
        return width * height

    def through_buffer(self, instance):
        inputs = self.macros[self.master(instance)].inputs()
        outputs = self.macros[self.master(instance)].outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None, None
        return inputs[0], outputs[0]

    # Back through buffers and inverters, counting the inverters
    def source(self, net):
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers", inverted
            instance, pin = drivers[0]
            if instance == "PIN" or not CLOCK_BUFFER.match(self.master(instance)):
                return drivers[0], None, inverted
            inverted += bool(INVERTING.match(self.master(instance)))
            input_pin, _ = self.through_buffer(instance)
            if input_pin is None:
                return None, f"buffer {instance} has no single input", inverted
            net = self.design.net_of.get((instance, input_pin))
        return None, "open input" if net is None else f"loop through net {net}", inverted

    def sinks(self, net):
        found = []
        seen = set()
        nets = [net]
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance != "PIN" and CLOCK_BUFFER.match(self.master(instance)):
                    input_pin, output_pin = self.through_buffer(instance)
                    if pin == input_pin:
                        nets.append(self.design.net_of.get((instance, output_pin)))
                        continue
                found.append((instance, pin))
        return found

    # Clock gate class and instance, or the clock port
    def domain(self, instance):
        net = self.design.net_of.get((instance, "CLK"))
        if net is None:
            return None, None, "CLK open"
        if net not in self.domains:
            driver, problem, _ = self.source(net)
            if driver is None:
                self.domains[net] = (None, None, f"clock not traced ({problem})")
            elif driver[0] == "PIN":
                self.domains[net] = (driver[1], driver[1], None)
            elif CLOCK_GATE.match(self.master(driver[0])):
                match = GATE_CLASS.search(driver[0])
                gate_class = re.sub(r"^u_", "", match.group(1)) if match else driver[0]
                self.domains[net] = (gate_class, driver[0], None)
            else:
                self.domains[net] = (None, None, f"clock comes from {driver[0]} ({self.master(driver[0])}), not a clock gate or port")
        return self.domains[net]


# SPARES

class Spare:
    def __init__(self, instance, cluster, role, master, kind):
        self.instance = instance
        self.cluster = cluster
        self.role = role
        self.master = master
        self.kind = kind
        self.domain = ""
        self.domain_instance = None
        self.centre = None
        self.used = False


def kind_of(master):
    if LOGIC.match(master):
        return "logic"
    if SELECT.match(master):
        return "select"
    if INVERTER_BUFFER.match(master):
        return "inverter_buffer"
    if TIE.match(master):
        return "tie"
    if SPARE_FLOP.match(master):
        return "flop"
    return None


def find_spares(level, faults):
    spares = {}
    for instance, component in level.design.components.items():
        match = SPARE_NAME.search(instance)
        if not match:
            if SPARE_LIKE.search(instance):
                faults.append(f"{instance}: name is not spare_<cluster>_<role>_<index>")
            continue
        cluster, role, _ = match.groups()
        if role not in ROLES:
            faults.append(f"{instance}: unknown role {role}")
        kind = kind_of(component.master)
        if kind is None:
            faults.append(f"{instance}: master {component.master} is no spare kind")
            kind = "other"
        elif kind == "tie" and role == "hold":
            kind = "hold"
        spare = Spare(instance, cluster, role, component.master, kind)
        spare.centre = level.centre(instance)
        if spare.centre is None:
            faults.append(f"{instance}: not placed")
        spares[instance] = spare
    return spares


def output_loads(level, instance):
    loads = []
    for pin in level.macros[level.master(instance)].outputs():
        net = level.design.net_of.get((instance, pin))
        if net is not None:
            loads += [end for end in level.design.nets[net] if end != (instance, pin)]
    return loads


def describe(ends):
    shown = ", ".join(f"{instance} {pin}" for instance, pin in ends[:3])
    return shown + (f" and {len(ends) - 3} more" if len(ends) > 3 else "")


def check_holds(level, spares, faults):
    held = set()
    for spare in spares.values():
        if spare.kind != "hold" and spare.role != "hold":
            continue
        if not HOLD_TIE.match(spare.master):
            faults.append(f"{spare.instance}: hold cell is {spare.master}, not a TIELO")
            continue
        loads = output_loads(level, spare.instance)
        if not loads:
            faults.append(f"{spare.instance}: hold tie holds nothing")
        strangers = [end for end in loads if end[0] not in spares]
        if strangers:
            faults.append(f"{spare.instance}: hold tie also drives {describe(strangers)}, which are not spares")
        for pin in level.macros[spare.master].outputs():
            net = level.design.net_of.get((spare.instance, pin))
            if net is not None:
                held.add(net)
    return held


def check_held_input(level, spare, pin, held, faults):
    net = level.design.net_of.get((spare.instance, pin))
    if net is None:
        faults.append(f"{spare.instance}: input {pin} is open, not held by a hold tie")
    elif net not in held:
        faults.append(f"{spare.instance}: input {pin} on net {net}, not held by a hold tie")


def check_chain(level, spare, faults):
    net = level.design.net_of.get((spare.instance, "SI"))
    driver, problem, _ = level.source(net) if net else (None, "SI open", 0)
    if driver is None:
        faults.append(f"{spare.instance}: SI not in a scan chain ({problem})")
    else:
        instance, pin = driver
        chained = (instance == "PIN" and pin.startswith("scan_in")) or (instance != "PIN" and (
            CHAIN_CELL.match(level.master(instance)) or (level.macros[level.master(instance)].block and pin.startswith("scan_out"))))
        if not chained:
            faults.append(f"{spare.instance}: SI driven by {instance} {pin}, not by a scan chain")
    sinks = level.sinks(level.design.net_of.get((spare.instance, "QN")))
    chained = [(instance, pin) for instance, pin in sinks if
               (instance == "PIN" and pin.startswith("scan_out"))
               or (instance != "PIN" and (
                   (pin == "SI" and CHAIN_CELL.match(level.master(instance)))
                   or (pin == "D" and LOCKUP.match(level.master(instance)))
                   or (level.macros[level.master(instance)].block and pin.startswith("scan_in"))))]
    if not chained:
        faults.append(f"{spare.instance}: QN does not reach a scan chain" + (f" (loads {describe(sinks)})" if sinks else " (open)"))


def is_used(level, spare, held):
    """A spare that a metal fix has taken: an input off the holding ties or a loaded output."""
    if spare.kind == "hold":
        return False
    if output_loads(level, spare.instance) and spare.kind != "flop":
        return True
    pins = ["D"] if spare.kind == "flop" else level.macros[spare.master].inputs()
    return any(level.design.net_of.get((spare.instance, pin)) not in held for pin in pins)


def check_spare(level, spare, held, faults):
    if spare.used:
        if spare.kind in ("logic", "select", "inverter_buffer", "tie") and not output_loads(level, spare.instance):
            faults.append(f"{spare.instance}: used, but its output drives nothing")
        if spare.kind == "flop":
            check_flop(level, spare, faults)
        return
    if spare.kind in ("logic", "select", "inverter_buffer"):
        for pin in level.macros[spare.master].inputs():
            check_held_input(level, spare, pin, held, faults)
        loads = output_loads(level, spare.instance)
        if loads:
            faults.append(f"{spare.instance}: output loaded by {describe(loads)}")
    elif spare.kind == "tie":
        loads = output_loads(level, spare.instance)
        if loads:
            faults.append(f"{spare.instance}: tie output loaded by {describe(loads)}")
    elif spare.kind == "flop":
        check_held_input(level, spare, "D", held, faults)
        check_flop(level, spare, faults)


def check_flop(level, spare, faults):
    net = level.design.net_of.get((spare.instance, "SE"))
    driver, problem, inverted = level.source(net) if net else (None, "SE open", 0)
    if driver is not None and driver != ("PIN", "scan_en"):
        problem = f"driven by {driver[0]} {driver[1]}"
    elif driver is not None and inverted % 2:
        problem = "inverted"
    if problem:
        faults.append(f"{spare.instance}: SE not on scan_en ({problem})")
    check_chain(level, spare, faults)
    spare.domain, spare.domain_instance, problem = level.domain(spare.instance)
    if problem:
        faults.append(f"{spare.instance}: {problem}")
        spare.domain = ""


# REVISION CELLS
# Each bit of the revision byte has a tie-high and a tie-low beside each other, and exactly one of them
# drives the read logic. The value that the layout gives must be the plan's, and the pair close enough for
# a metal change to swap the bit.
REVISION_TIE = re.compile(r"u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")


def check_revision(level, plan, faults):
    bits = plan["revision_bits"]
    ties = {}
    for instance in level.design.components:
        match = REVISION_TIE.search(instance)
        if match:
            ties[(int(match.group(1)), match.group(2))] = instance
    value = 0
    widest = 0.0
    for bit in range(bits):
        high, low = ties.get((bit, "high")), ties.get((bit, "low"))
        if high is None or low is None:
            faults.append(f"revision bit {bit}: tie-high or tie-low missing")
            continue
        used = [instance for instance in (high, low) if output_loads(level, instance)]
        if len(used) != 1:
            faults.append(f"revision bit {bit}: {len(used)} of its two ties drive logic, not one")
            continue
        value |= (used[0] == high) << bit
        centres = level.centre(high), level.centre(low)
        if None in centres:
            faults.append(f"revision bit {bit}: a tie is not placed")
            continue
        apart = distance(*centres)
        widest = max(widest, apart)
        if apart > plan["revision_pair_um"]:
            faults.append(f"revision bit {bit}: ties {apart:.2f} um apart, limit {plan['revision_pair_um']:.2f} um")
    extra = sorted(key for key in ties if key[0] >= bits)
    if extra:
        faults.append(f"revision ties beyond bit {bits - 1}: {ties[extra[0]]}")
    if value != plan["revision"]:
        faults.append(f"revision 0x{value:02x} in the layout, plan 0x{plan['revision']:02x}")
    return value, widest


# MEASURES

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def reach(registers, candidates_of):
    longest = 0.0
    setter = None
    unserved = 0
    for instance, centre, key in registers:
        nearest = min((distance(centre, other) for other in candidates_of(key)), default=math.inf)
        unserved += nearest == math.inf
        if nearest > longest or setter is None:
            longest, setter = nearest, instance
    return longest, setter, unserved


def read_plan(path, level):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"plan {path}: no such file")
    try:
        plan = tomllib.loads(path.read_text())[level]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"plan {path}: no [{level}] table or unreadable ({error})") from None
    needed = {"clusters": int, "reach_um": (int, float), "flop_service": str, "count": dict, "flops": dict}
    for key, kind in needed.items():
        if not isinstance(plan.get(key), kind):
            raise CheckError(f"plan {path}: [{level}] {key} missing or of the wrong type")
    if plan["flop_service"] not in SERVICES:
        raise CheckError(f"plan {path}: [{level}] flop_service is {plan['flop_service']}, not one of {', '.join(SERVICES)}")
    for kind in KINDS:
        if not isinstance(plan["count"].get(kind), int):
            raise CheckError(f"plan {path}: [{level}.count] {kind} missing")
    if "revision" in plan:
        for key, kind in {"revision": int, "revision_bits": int, "revision_pair_um": (int, float)}.items():
            if not isinstance(plan.get(key), kind):
                raise CheckError(f"plan {path}: [{level}] {key} missing or of the wrong type")
    if not plan["flops"] or not all(isinstance(value, int) for value in plan["flops"].values()):
        raise CheckError(f"plan {path}: [{level}.flops] empty or not counts")
    return plan


def number(value):
    return "none" if value == math.inf else f"{value:.2f}"


def measure(level, plan, listed=None):
    faults = []
    spares = find_spares(level, faults)
    if not spares:
        faults.append("no spare cells on the level")
    held = check_holds(level, spares, faults)
    # A revision's change list names every spare that it takes, and the layout must take exactly those.
    # Without a list every spare must still be held.
    if listed is not None:
        for spare in spares.values():
            spare.used = is_used(level, spare, held)
        taken = {spare.instance for spare in spares.values() if spare.used}
        for instance in sorted(taken - listed):
            faults.append(f"{instance}: taken in the layout but not in the change list")
        for instance in sorted(listed - taken):
            faults.append(f"{instance}: in the change list but " +
                          ("held in the layout" if instance in spares else "no spare of the layout"))
    for spare in sorted(spares.values(), key=lambda spare: spare.instance):
        check_spare(level, spare, held, faults)

    # REGISTERS
    registers = []
    classes = {}
    untraced = []
    unplaced = []
    for instance, component in level.design.components.items():
        if instance in spares or not REGISTER.match(component.master):
            continue
        domain, domain_instance, problem = level.domain(instance)
        if problem:
            untraced.append(f"{instance} ({problem})")
        classes[domain or "untraced"] = classes.get(domain or "untraced", 0) + 1
        centre = level.centre(instance)
        if centre is None:
            unplaced.append(instance)
            continue
        registers.append((instance, centre, domain_instance))
    if not registers:
        faults.append("no placed registers on the level")
    if untraced:
        faults.append(f"{len(untraced)} registers with no clock domain: {', '.join(untraced[:3])}")
    if unplaced:
        faults.append(f"{len(unplaced)} registers not placed: {', '.join(unplaced[:3])}")

    # COUNTS AND REACH
    limit = float(plan["reach_um"])
    rows = []
    for kind in KINDS + ("flop",):
        placed = [spare.centre for spare in spares.values() if spare.kind == kind and spare.centre and not spare.used]
        count = sum(spare.kind == kind for spare in spares.values())
        used = sum(spare.kind == kind and spare.used for spare in spares.values())
        wanted = plan["count"][kind] if kind in plan["count"] else sum(plan["flops"].values())
        if kind == "flop" and plan["flop_service"] == "domain":
            served = {}
            for spare in spares.values():
                if spare.kind == "flop" and spare.centre and spare.domain_instance and not spare.used:
                    served.setdefault(spare.domain_instance, []).append(spare.centre)
            longest, setter, unserved = reach(registers, lambda key: served.get(key, []))
            members = {}
            for instance, _, key in registers:
                members[key] = members.get(key, 0) + 1
            for key, total in sorted(members.items(), key=lambda item: str(item[0])):
                if key is not None and key not in served:
                    faults.append(f"domain {key}: {total} registers and no spare flop")
        else:
            longest, setter, unserved = reach(registers, lambda key: placed)
        rows.append((kind, count, wanted, longest, setter if longest != math.inf or count else None, used))
        if count != wanted:
            faults.append(f"count of {kind}: {count}, plan {wanted}")
        # After a fix the reach of what remains is reported, not held to the limit of the base
        if listed is not None:
            continue
        if unserved:
            faults.append(f"reach of {kind}: {unserved} registers have no spare {kind} that may serve them, {setter} first")
        elif registers and longest > limit:
            faults.append(f"reach of {kind}: {longest:.2f} um at {setter}, limit {limit:.2f} um")
    flop_classes = {}
    for spare in spares.values():
        if spare.kind == "flop":
            flop_classes[spare.domain or "untraced"] = flop_classes.get(spare.domain or "untraced", 0) + 1
    for domain in sorted(set(plan["flops"]) | set(flop_classes)):
        if flop_classes.get(domain, 0) != plan["flops"].get(domain, 0):
            faults.append(f"count of flops of {domain}: {flop_classes.get(domain, 0)}, plan {plan['flops'].get(domain, 0)}")

    # REVISION CELLS
    revision = check_revision(level, plan, faults) if "revision" in plan else None

    # CLUSTERS AND AREA
    clusters = {}
    for spare in spares.values():
        tally = clusters.setdefault(spare.cluster, {})
        tally[spare.kind] = tally.get(spare.kind, 0) + 1
        if spare.used:
            tally["used"] = tally.get("used", 0) + 1
    if len(clusters) != plan["clusters"]:
        faults.append(f"clusters: {len(clusters)}, plan {plan['clusters']}")
    cells = [instance for instance, component in level.design.components.items()
             if component.place and not PHYSICAL.match(component.master) and not level.macros[component.master].block]
    total = sum(level.area(instance) for instance in cells)
    spare_area = sum(level.area(spare.instance) for spare in spares.values())
    if not total:
        faults.append("no placed standard cells on the level")
    return {"spares": spares, "rows": rows, "classes": classes, "flop_classes": flop_classes, "clusters": clusters,
            "held": held, "area": (spare_area, total), "limit": limit, "faults": faults, "registers": len(registers),
            "revision": revision, "listed": listed is not None}


# REPORT

def report_lines(args, level, plan, result):
    lines = [f"Spare cells of {level.design.name} ({args.level}) in {args.def_file}",
             f"Plan {args.plan}: {plan['clusters']} clusters, reach {plan['reach_um']:.1f} um, flops served by {plan['flop_service']}",
             "",
             f"{'kind':<18}{'count':>6}{'plan':>6}{'reach um':>10}{'limit um':>10}  set by"
             + (f"{'used':>8}{'free':>6}" if result["listed"] else "")]
    for kind, count, wanted, longest, setter, used in result["rows"]:
        lines.append(f"{kind:<18}{count:>6}{wanted:>6}{number(longest):>10}{result['limit']:>10.2f}  {setter or '-'}"
                     + (f"{used:>8}{count - used:>6}" if result["listed"] else ""))
    if result["listed"]:
        lines.append("After the fix the reach is that of the free spares, reported and not held to the limit.")
    for domain in sorted(set(plan["flops"]) | set(result["flop_classes"])):
        lines.append(f"  {domain:<16}{result['flop_classes'].get(domain, 0):>6}{plan['flops'].get(domain, 0):>6}")
    spare_area, total = result["area"]
    holds = [spare for spare in result["spares"].values() if spare.kind == "hold"]
    held_inputs = sum(len(level.design.nets[net]) - 1 for net in result["held"])
    classes = ", ".join(f"{domain} {count}" for domain, count in sorted(result["classes"].items()))
    lines += ["",
              f"clusters     {len(result['clusters'])}, plan {plan['clusters']}",
              f"hold ties    {len(holds)}, holding {held_inputs} spare inputs",
              f"spare area   {spare_area:.2f} um2 of {total:.2f} um2 of cells, {100 * spare_area / total if total else 0:.2f}%",
              f"registers    {result['registers']} placed: {classes or 'none'}",
              ""]
    if result["revision"] is not None:
        value, widest = result["revision"]
        lines.insert(-1, f"revision     0x{value:02x} from {plan['revision_bits']} tie pairs, at most {widest:.2f} um apart")
    for cluster, tally in sorted(result["clusters"].items()):
        lines.append(f"cluster {cluster:<12}" + "  ".join(f"{kind} {tally[kind]}" for kind in sorted(tally)))
    if result["clusters"]:
        lines.append("")
    lines += [f"FAULT  {fault}" for fault in result["faults"]]
    lines.append("SPARE CHECK FAIL" if result["faults"] else "SPARE CHECK PASS")
    return lines


def write_list(path, spares):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "instance", "master", "kind", "domain", "state", "x_um", "y_um"])
        for spare in sorted(spares.values(), key=lambda spare: (spare.cluster, spare.instance)):
            x, y = spare.centre if spare.centre else ("", "")
            state = "held" if spare.kind == "hold" else "used" if spare.used else "free"
            writer.writerow([spare.cluster, spare.instance, spare.master, spare.kind, spare.domain, state,
                             f"{x:.3f}" if spare.centre else x, f"{y:.3f}" if spare.centre else y])


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a routed level to the plan.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="a metal fix's change list (CSV with a column spare): the spares it takes")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "spare_list.csv"
    listing.unlink(missing_ok=True)
    (out / "spare_check.txt").unlink(missing_ok=True)
    try:
        plan = read_plan(args.plan, args.level)
        macros = read_lefs(args.lef)
        level = Level(read_def(args.def_file), macros)
        listed = None
        if args.used:
            if not Path(args.used).is_file():
                raise CheckError(f"change list {args.used}: no such file")
            with open(args.used) as handle:
                reader = csv.DictReader(handle)
                rows = list(reader)
            if "spare" not in (reader.fieldnames or []):
                raise CheckError(f"change list {args.used}: no column spare")
            listed = {row["spare"] for row in rows}
        result = measure(level, plan, listed)
    except CheckError as error:
        lines = [f"Spare cells ({args.level}) in {args.def_file}", "", f"FAULT  {error}", "SPARE CHECK FAIL"]
        passed = False
    else:
        lines = report_lines(args, level, plan, result)
        write_list(listing, result["spares"])
        passed = not result["faults"]
    text = "\n".join(lines) + "\n"
    (out / "spare_check.txt").write_text(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
