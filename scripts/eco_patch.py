#!/usr/bin/env python3
"""Functional ECO patch: the cones of a resynthesized netlist that differ from the frozen one, as Tcl for the
routed database."""
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_]+|\d+|[().,;{}\[\]:]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
CLOCK_PINS = {"CLK", "clk_core"}


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+)f?_ASAP7_75t_", master)
    return match.group(1) if match else master


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST

class Netlist:
    def __init__(self):
        self.ports = {}          # port bit -> direction
        self.instances = {}      # name -> (master, {pin bit: net})
        self.driver = {}         # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)


def bits_of(tokens):
    """Nets of a connection, most significant first."""
    nets = []
    for token in tokens:
        if token in "{},":
            continue
        nets.append(unescape(token))
    return nets


def read_netlist(path, outputs):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "endmodule", "wire"):
            continue
        if tokens[0] in ("input", "output", "inout"):
            names = [t for t in tokens[1:] if t not in ",[]:" and not t.isdigit()]
            if "[" in tokens:
                high, low = int(tokens[2]), int(tokens[4])
                for name in names:
                    widths[name] = (high, low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = tokens[0]
            else:
                for name in names:
                    netlist.ports[unescape(name)] = tokens[0]
            continue
        if tokens[0] == "assign":
            raise SystemExit(f"eco patch: {path} has an assign statement")
        master, name = tokens[0], unescape(tokens[1])
        pins = {}
        position = tokens.index("(") + 1
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                end = position + 3
                depth = 1
                while depth:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                    end += 1
                nets = bits_of(tokens[position + 3:end - 1])
                if len(nets) == 1 and "{" not in tokens[position + 3:end - 1]:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                position = end
            else:
                position += 1
        netlist.instances[name] = (master, pins)
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("port", port)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if (master, pin.split("[")[0]) in outputs or (master, pin) in outputs:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def read_outputs(lefs):
    outputs = set()
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.add((macro, pin))
                outputs.add((macro, pin.split("[")[0]))
    return outputs


def is_sequential(master, blocks):
    return bool(SEQUENTIAL.match(master)) or master in blocks



# CELL FUNCTIONS
# Output functions from Liberty, as Python over bit vectors (one bit a random pattern).

def read_functions(libs):
    functions = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\bpin\s*\(\s*"?([\w]+)"?\s*\)|'
                                 r'(?<![_a-z])function\s*:\s*"([^"]*)"', text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions[(cell, pin)] = (compile_function(match.group(3)), compile_function(match.group(3), True))
    return functions


def compile_function(text, smt=False):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = "|" if tokens[position] in ("+", "|") else "^"
            position += 1
            terms.append(operator)
            terms.append(product())
        if smt:
            result = terms[0]
            for index in range(1, len(terms), 2):
                result = f"({'or' if terms[index] == '|' else 'xor'} {result} {terms[index + 1]})"
            return result
        return "(" + " ".join(terms) + ")"

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] == "!"
                                          or re.match(r"[A-Za-z_(]", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            factors.append(factor())
        if smt:
            return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"
        return "(" + " & ".join(factors) + ")"

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})" if smt else f"(mask ^ {factor()})"
        if token in ("0", "1"):
            if smt:
                return "false" if token == "0" else "true"
            return "0" if token == "0" else "mask"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        return "{" + token + "}" if smt else f"pins[{token!r}]"

    body = expression()
    if position != len(tokens):
        raise SystemExit(f"eco patch: cannot read the Liberty function {text!r}")
    if smt:
        return body
    return eval(f"lambda pins, mask: {body}")


def leaf_vector(name, width):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


# STRUCTURAL SIGNATURES
# A net's signature is its driver's function over the signatures of the driver's inputs, down to ports,
# registers and blocks, which are known by name.

def evaluate(netlist, blocks, functions, width):
    """Structural signature and simulated vector of every net."""
    mask = (1 << width) - 1
    memo = {}
    vectors = {}
    order = []

    def leaf(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"open:{net}"
        if driver[0] == "port":
            return f"port:{driver[1]}"
        inst, pin = driver
        master = netlist.instances[inst][0]
        if is_sequential(master, blocks):
            return f"seq:{inst}:{pin}"
        return None

    for start in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver]:
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            known = leaf(net)
            if known is not None:
                memo[net] = known
                vectors[net] = leaf_vector(known, width)
                order.append(net)
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            master, pins = netlist.instances[inst]
            inputs = [(p, n) for p, n in pins.items() if netlist.driver.get(n) != (inst, p)]
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                if len(stack) > 100000:
                    raise SystemExit(f"eco patch: logic loop at {net}")
                stack.extend(waiting)
                continue
            function = function_of(master)
            if SYMMETRIC.match(function):
                parts = sorted(memo[n] for _, n in inputs)
            else:
                parts = [f"{p}={memo[n]}" for p, n in sorted(inputs)]
            memo[net] = hashlib.sha1(f"{function}.{pin}({','.join(parts)})".encode()).hexdigest()
            if (master, pin) not in functions:
                raise SystemExit(f"eco patch: no Liberty function for {master} pin {pin}")
            vectors[net] = functions[(master, pin)][0]({p: vectors[n] for p, n in inputs}, mask)
            order.append(net)
            stack.pop()
    return memo, vectors, order


# PROOFS
# Equal structure proves equal function. Where only the patterns agree, the solver decides, and an
# undecided or failed proof counts as a difference: the cone is then copied, which is never wrong.

class Prover:
    def __init__(self, timeout):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.ids = {}
        self.leaves = {}
        self.proofs = {"equal": 0, "different": 0, "undecided": 0}
        self.send(f"(set-option :timeout {timeout})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def define(self, tag, netlist, order, signature, functions):
        lines = []
        for net in order:
            key = signature[net]
            if ":" in key:
                if key not in self.leaves:
                    self.leaves[key] = f"l{len(self.leaves)}"
                    lines.append(f"(declare-const {self.leaves[key]} Bool)")
                self.ids[(tag, net)] = self.leaves[key]
                continue
            inst, pin = netlist.driver[net]
            master, pins = netlist.instances[inst]
            expression = functions[(master, pin)][1]
            for input_pin, input_net in pins.items():
                if netlist.driver.get(input_net) != (inst, input_pin):
                    expression = expression.replace("{" + input_pin + "}", self.ids[(tag, input_net)])
            name = f"{tag}{len(self.ids)}"
            self.ids[(tag, net)] = name
            lines.append(f"(define-fun {name} () Bool {expression})")
        self.send("\n".join(lines))

    def equal(self, frozen_net, changed_net):
        self.send(f"(push 1)\n(assert (xor {self.ids[('a', frozen_net)]} {self.ids[('b', changed_net)]}))\n"
                  "(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proofs["equal"] += 1
            return True
        if answer == "sat":
            self.proofs["different"] += 1
        elif answer == "unknown":
            self.proofs["undecided"] += 1
        else:
            raise SystemExit(f"eco patch: the solver answered {answer!r}")
        return False


# PATCH

def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--layout", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for cell functions")
    parser.add_argument("--blocks", nargs="*", default=["rxdsp_tile"])
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns for each net")
    parser.add_argument("--prover-timeout", type=int, default=20000, help="milliseconds for each proof")
    parser.add_argument("--endpoints", help="list of the endpoints whose function changed, to write")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    blocks = set(args.blocks)
    frozen = read_netlist(args.frozen, outputs)
    changed = read_netlist(args.changed, outputs)
    layout = read_netlist(args.layout, outputs)
    functions = read_functions(args.liberty)
    frozen_signature, frozen_vector, frozen_order = evaluate(frozen, blocks, functions, args.patterns)
    changed_signature, changed_vector, changed_order = evaluate(changed, blocks, functions, args.patterns)
    prover = Prover(args.prover_timeout)
    prover.define("a", frozen, frozen_order, frozen_signature, functions)
    prover.define("b", changed, changed_order, changed_signature, functions)

    # A net is reused where the frozen design has one of the same structure, or one of the same value in
    # every pattern that the solver then proves equal. Nearly constant values are left out, since they would
    # match many nets by chance and cost a proof each.
    by_signature = defaultdict(list)
    for net, signature in frozen_signature.items():
        by_signature[signature].append(net)
    by_vector = defaultdict(list)
    floor = args.patterns // 64
    for net, vector in frozen_vector.items():
        ones = bin(vector).count("1")
        if floor <= ones <= args.patterns - floor:
            by_vector[vector].append(net)

    # The layout's net for a frozen net: the same name with the same driver, or the driver's output.
    def layout_reference(net):
        driver = frozen.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        inst, pin = driver
        if inst not in layout.instances:
            return None
        master = frozen.instances[inst][0]
        if is_sequential(master, blocks):
            return ("pin", inst, pin)
        if function_of(layout.instances[inst][0]) != function_of(master):
            return None
        if layout.driver.get(net) == (inst, pin):
            return ("net", net)
        if pin in layout.instances[inst][1]:
            return ("pin", inst, pin)
        return None

    new_registers = [name for name, (master, _) in changed.instances.items()
                     if is_sequential(master, blocks) and name not in frozen.instances]
    gone = [name for name, (master, _) in frozen.instances.items()
            if is_sequential(master, blocks) and name not in changed.instances]
    if gone:
        raise SystemExit(f"eco patch: registers of the frozen design are gone: {gone[:10]}")
    clashes = [name for name in new_registers if name in layout.instances]
    if clashes:
        raise SystemExit(f"eco patch: new registers clash with cells of the layout: {clashes[:10]}")

    cells = {}
    lines = []
    reuse = {"net": 0, "pin": 0, "port": 0}

    def same_function(frozen_net, changed_net):
        if frozen_signature[frozen_net] == changed_signature[changed_net]:
            return True
        if frozen_vector[frozen_net] != changed_vector[changed_net]:
            return False
        return prover.equal(frozen_net, changed_net)

    def reference(net):
        for candidate in by_signature.get(changed_signature[net], []):
            found = layout_reference(candidate)
            if found is not None:
                reuse[found[0]] += 1
                return found
        for candidate in by_vector.get(changed_vector[net], []):
            found = layout_reference(candidate)
            if found is not None and prover.equal(candidate, net):
                reuse[found[0]] += 1
                return found
        driver = changed.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco patch: {net} has no driver in the changed netlist")
        if driver[0] == "port":
            return ("port", driver[1])
        inst, pin = driver
        master, pins = changed.instances[inst]
        if inst in new_registers:
            return ("pin", inst, pin)
        if is_sequential(master, blocks):
            raise SystemExit(f"eco patch: {net} comes from {inst}, which the layout lacks")
        name = f"eco_{inst}"
        if name not in cells:
            cells[name] = master
            connections = []
            for input_pin, input_net in sorted(pins.items()):
                if changed.driver.get(input_net) == (inst, input_pin):
                    continue
                connections.append((input_pin, reference(input_net)))
            for output_pin, output_net in sorted(pins.items()):
                if changed.driver.get(output_net) == (inst, output_pin):
                    connections.append((output_pin, ("new", f"eco_{output_net}")))
            lines.append(f"eco_cell {{{name}}} {master} {{{tcl_connections(connections)}}}")
        return ("new", f"eco_{net}")

    # Endpoints whose cone changed, and the inputs of new registers
    rewired = []
    for name, (master, pins) in sorted(changed.instances.items()):
        if not is_sequential(master, blocks):
            continue
        for pin, net in sorted(pins.items()):
            if changed.driver.get(net) == (name, pin) or pin in CLOCK_PINS:
                continue
            if name in new_registers:
                continue
            old_net = frozen.instances[name][1].get(pin)
            if old_net is not None and same_function(old_net, net):
                continue
            rewired.append((name, pin, reference(net)))
    for port, direction in sorted(changed.ports.items()):
        if direction != "output" or port not in changed_signature:
            continue
        if port in frozen_signature and same_function(port, port):
            continue
        rewired.append(("port", port, reference(port)))

    register_lines = []
    for name in new_registers:
        master, pins = changed.instances[name]
        clock = pins.get("CLK")
        peers = [inst for inst, pin in changed.loads.get(clock, []) if pin == "CLK" and inst in layout.instances]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK" or changed.driver.get(net) == (name, pin):
                continue
            connections.append((pin, reference(net)))
        for pin, net in sorted(pins.items()):
            if changed.driver.get(net) == (name, pin):
                connections.append((pin, ("new", f"eco_{net}")))
        register_lines.append(f"eco_register {{{name}}} {master} {{{tcl_connections(connections)}}} "
                              f"{{{' '.join('{' + peer + '}' for peer in sorted(peers)[:8])}}}")

    if args.endpoints:
        with open(args.endpoints, "w") as out:
            for inst, pin, _ in rewired:
                out.write(f"{inst} {pin}\n")
            for name in new_registers:
                out.write(f"{name} new\n")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the frozen and changed synthesized netlists and the\n")
        out.write("# frozen layout's netlist. Do not edit.\n")
        for line in register_lines:
            out.write(line + "\n")
        for line in lines:
            out.write(line + "\n")
        for inst, pin, ref in rewired:
            out.write(f"eco_rewire {{{inst}}} {{{pin}}} {tcl_reference(ref)}\n")
    print(f"eco patch: {len(new_registers)} new registers, {len(cells)} new cells, {len(rewired)} endpoints "
          f"rewired; reused {reuse['net']} nets by name, {reuse['pin']} by driver pin, {reuse['port']} ports; "
          f"proofs: {prover.proofs['equal']} equal, {prover.proofs['different']} different, "
          f"{prover.proofs['undecided']} undecided")


def tcl_reference(ref):
    return "{" + " ".join("{" + part + "}" for part in ref) + "}"


def tcl_connections(connections):
    return " ".join(f"{{{pin} {tcl_reference(ref)}}}" for pin, ref in connections)


if __name__ == "__main__":
    main()
