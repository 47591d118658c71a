#!/usr/bin/env python3
# ==============================================================================
# netlist_patch.py               Gate patch between two synthesized netlists
# ==============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\s*\[\d+\])?)\s*\)")
BIT = re.compile(r"\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\s*\[\d+\])?")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")


class PatchError(Exception):
    pass


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = re.sub(r"\s+", "", net)
    return net


def read_directions(platform, macros):
    outputs = defaultdict(set)
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    paths += [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    if not outputs:
        raise PatchError(f"no cell directions read from {platform}/lef")
    return outputs


# ==============================================================================
# Cell functions
# ==============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    tokens = [name or symbol for name, symbol in FUNCTION_TOKEN.findall(text) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, xor())
        return node

    def xor():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"bad function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = expression()
    if position != len(tokens):
        raise PatchError(f"bad function {text}")
    return node


def read_functions(platform):
    functions = {}
    paths = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = parse_function(found.group(1))
    if not functions:
        raise PatchError(f"no cell functions read from {platform}/lib")
    return functions


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    return f"({kind} {smt(node[1], names)} {smt(node[2], names)})"


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        if re.search(r"^\s*assign\b", text, re.MULTILINE):
            raise PatchError(f"{path}: assign statements are not handled")
        header_end = text.find(");")
        self.inputs = set()
        self.outputs_ports = set()
        for direction, high, low, name in PORT.findall(text):
            nets = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs_ports).update(nets)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[header_end + 2:]
        for master, name, connections in CELL.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = normal(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = BIT.findall(net[1:-1])
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = normal(bit)
                else:
                    pins[pin] = normal(net)
            if master not in outputs:
                raise PatchError(f"{path}: no pin directions for {master} ({name})")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise PatchError(f"{path}: no cells read")
        self.output_pins = outputs

    def is_kept(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0])) or self.cells[name][0].startswith("TIE")

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.output_pins[master]}

    def outputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin in self.output_pins[master]}


# ==============================================================================
# Matching
# ==============================================================================

# A patched net is matched to a frozen one when both come from the same port,
# from the same pin of a register, macro or tie cell of the same name, or from
# gates of the same master whose inputs match pin by pin.
def match(frozen, patched):
    matched = {}
    for net in patched.inputs:
        if net in frozen.inputs:
            matched[net] = net
    for name, (master, pins) in patched.cells.items():
        if not patched.is_kept(name) or name not in frozen.cells:
            continue
        frozen_outputs = frozen.outputs_of(name)
        for pin, net in patched.outputs_of(name).items():
            if pin in frozen_outputs:
                matched[net] = frozen_outputs[pin]
    ties = {frozen.cells[name][0]: frozen.outputs_of(name) for name in frozen.cells
            if frozen.cells[name][0].startswith("TIE")}
    for name, (master, pins) in patched.cells.items():
        if master.startswith("TIE") and master in ties:
            for pin, net in patched.outputs_of(name).items():
                matched[net] = ties[master][pin]

    # Gates with equal inputs are alike, so any of them serves, but a gate
    # that drives a named net (a port) is taken for that same net
    index = defaultdict(list)
    for name, (master, pins) in frozen.cells.items():
        if frozen.is_kept(name):
            continue
        key = (master, tuple(sorted(frozen.inputs_of(name).items())))
        index[key].append(frozen.outputs_of(name))

    gates = [name for name in patched.cells if not patched.is_kept(name)]
    pending = set(gates)
    progress = True
    while progress:
        progress = False
        for name in list(pending):
            inputs = patched.inputs_of(name)
            if not all(net in matched for net in inputs.values()):
                continue
            pending.discard(name)
            master = patched.cells[name][0]
            key = (master, tuple(sorted((pin, matched[net]) for pin, net in inputs.items())))
            candidates = index.get(key)
            if not candidates:
                continue
            found = candidates[0]
            names = set(patched.outputs_of(name).values())
            for candidate in candidates:
                if names & set(candidate.values()):
                    found = candidate
            for pin, net in patched.outputs_of(name).items():
                matched[net] = found[pin]
            progress = True
    return matched


# ==============================================================================
# Simulation
# ==============================================================================

# Every leaf gets the same random word in both netlists. The word is split
# into blocks, and in each block every bus (a register or port name without
# its bit index) draws its own density of ones, so that a decode of one
# address of a wide bus is also exercised.
BLOCK = 128
BLOCKS = 256
DENSITIES = [(6, False), (4, False), (2, False), (1, False), (2, True)]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name).strip())


def random_words(groups, seed):
    rng = random.Random(seed)
    classes = {group: [rng.randrange(len(DENSITIES)) for _ in range(BLOCKS)] for group in sorted(set(groups.values()))}
    words = {}
    for net in sorted(groups):
        word = 0
        for block, density in enumerate(classes[groups[net]]):
            ands, invert = DENSITIES[density]
            bits = (1 << BLOCK) - 1
            for _ in range(ands):
                bits &= rng.getrandbits(BLOCK)
            if invert:
                bits ^= (1 << BLOCK) - 1
            word |= bits << (BLOCK * block)
        words[net] = word
    return words


def simulate(netlist, functions, leaves):
    values = dict(leaves)
    waiting = {}
    ready = []
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_kept(name) and not master.startswith("TIE"):
            continue
        inputs = set(netlist.inputs_of(name).values())
        count = sum(1 for net in inputs if net not in values)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    users = defaultdict(list)
    for name in waiting:
        for net in set(netlist.inputs_of(name).values()):
            users[net].append(name)
    while ready:
        name = ready.pop()
        master = netlist.cells[name][0]
        inputs = netlist.inputs_of(name)
        for pin, net in netlist.outputs_of(name).items():
            if (master, pin) not in functions:
                raise PatchError(f"no function for {master}/{pin}")
            values[net] = evaluate(functions[(master, pin)], {key: values[value] for key, value in inputs.items()},
                                   MASK)
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    unresolved = [name for name, count in waiting.items() if count > 0]
    if unresolved:
        raise PatchError(f"{len(unresolved)} gates not reached by simulation, a loop or an undriven net "
                         f"(first {unresolved[0]})")
    return values


def leaf_nets(netlist):
    nets = {net: bus_name(net) for net in netlist.inputs}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_kept(name) and not master.startswith("TIE"):
            for pin, net in netlist.outputs_of(name).items():
                nets[net] = bus_name(name) + "/" + pin
    return nets


# ==============================================================================
# Proof
# ==============================================================================

class Prover:
    def __init__(self, frozen, patched, functions, leaf_map, solver):
        self.frozen = frozen
        self.patched = patched
        self.functions = functions
        self.leaf_map = leaf_map
        self.solver = solver
        self.queries = 0

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_") + "|"

    def definitions(self, netlist, side, net, lines, seen, substitute):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            key = (side, current)
            if key in seen and not expanded:
                continue
            if side == "p" and current in substitute:
                seen.add(key)
                self.definitions(self.frozen, "f", substitute[current], lines, seen, {})
                lines.append(f"(define-fun {self.symbol(side, current)} () Bool {self.symbol('f', substitute[current])})")
                continue
            leaf = self.leaf_name(netlist, side, current)
            if leaf is not None:
                if key not in seen:
                    seen.add(key)
                    if ("leaf", leaf) not in seen:
                        seen.add(("leaf", leaf))
                        lines.append(f"(declare-const {self.symbol('l', leaf)} Bool)")
                    lines.append(f"(define-fun {self.symbol(side, current)} () Bool {self.symbol('l', leaf)})")
                continue
            name, pin = netlist.driver[current]
            inputs = netlist.inputs_of(name)
            if not expanded:
                seen.add(key)
                stack.append((current, True))
                for input_net in inputs.values():
                    if (side, input_net) not in seen:
                        stack.append((input_net, False))
                continue
            master = netlist.cells[name][0]
            names = {key2: self.symbol(side, value) for key2, value in inputs.items()}
            lines.append(f"(define-fun {self.symbol(side, current)} () Bool "
                         f"{smt(self.functions[(master, pin)], names)})")

    def leaf_name(self, netlist, side, net):
        if side == "f":
            if net in netlist.inputs:
                return net
            if net not in netlist.driver:
                raise PatchError(f"frozen net {net} has no driver")
            name, pin = netlist.driver[net]
            if netlist.is_kept(name) and not netlist.cells[name][0].startswith("TIE"):
                return net
            return None
        if net in self.leaf_map:
            return self.leaf_map[net]
        if net in netlist.inputs:
            raise PatchError(f"patched input {net} is not in the frozen netlist")
        if net not in netlist.driver:
            raise PatchError(f"patched net {net} has no driver")
        name, pin = netlist.driver[net]
        if netlist.is_kept(name) and not netlist.cells[name][0].startswith("TIE"):
            return "new:" + net
        return None

    def equal(self, patched_net, frozen_net, inverted, substitute):
        lines = []
        seen = set()
        self.definitions(self.frozen, "f", frozen_net, lines, seen, {})
        self.definitions(self.patched, "p", patched_net, lines, seen, substitute)
        other = self.symbol("f", frozen_net)
        if inverted:
            other = f"(not {other})"
        lines.append(f"(assert (not (= {self.symbol('p', patched_net)} {other})))")
        lines.append("(check-sat)")
        self.queries += 1
        result = subprocess.run([self.solver, "-in", "-smt2", "-T:120"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] == "unsat":
            return True
        if answer[0] == "sat":
            return False
        raise PatchError(f"solver gave no answer for {patched_net} against {frozen_net}: "
                         f"{result.stdout.strip()} {result.stderr.strip()}")


# ==============================================================================
# Difference
# ==============================================================================

def difference(frozen, patched, frozen_values, patched_values):
    changed = []
    added = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        if name not in frozen.cells:
            added.append(name)
            continue
        frozen_inputs = frozen.inputs_of(name)
        for pin, net in patched.inputs_of(name).items():
            if pin not in frozen_inputs or patched_values[net] != frozen_values[frozen_inputs[pin]]:
                changed.append((name, pin))
    for name in frozen.cells:
        if SEQUENTIAL.match(frozen.cells[name][0]) and name not in patched.cells:
            raise PatchError(f"register or macro {name} is missing from the patched netlist")
    ports = [port for port in sorted(patched.outputs_ports)
             if port not in frozen.outputs_ports or patched_values[port] != frozen_values[port]]
    return changed, added, ports


def reaches(netlist, net, targets):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in targets:
            return True
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        name, pin = netlist.driver[current]
        if netlist.is_kept(name):
            continue
        stack.extend(netlist.inputs_of(name).values())
    return False


# A net of the patch cone is taken from the frozen netlist wherever a frozen
# net with the same simulated word, or its complement, is proved equal. The
# cone is searched from the registers down, so the largest shared logic is
# found first.
def cone(frozen, patched, frozen_values, patched_values, matched, prover, roots, usable):
    index = defaultdict(list)
    for net, value in frozen_values.items():
        if usable(net):
            index[value].append(net)
    inverted = {}
    cells = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in matched or net in inverted or net in seen:
            continue
        seen.add(net)
        if net not in patched.driver:
            continue
        name, pin = patched.driver[net]
        if patched.is_kept(name) and not patched.cells[name][0].startswith("TIE"):
            continue
        value = patched_values[net]
        found = False
        for candidate in index.get(value, [])[:6]:
            if prover.equal(net, candidate, False, matched):
                matched[net] = candidate
                found = True
                break
        if not found:
            for candidate in index.get(MASK ^ value, [])[:6]:
                if prover.equal(net, candidate, True, matched):
                    inverted[net] = candidate
                    found = True
                    break
        if found:
            continue
        if name not in cells:
            cells.append(name)
        stack.extend(patched.inputs_of(name).values())
    return cells, inverted


def dead_cells(frozen, removed_loads, referenced):
    loads = {net: list(pins) for net, pins in frozen.loads.items()}
    for net in referenced:
        loads.setdefault(net, []).append(("patch", net))
    for net, pin in removed_loads:
        if pin in loads.get(net, []):
            loads[net].remove(pin)
    dead = []
    frontier = [net for net, _ in removed_loads]
    while frontier:
        net = frontier.pop()
        if loads.get(net) or net in frozen.outputs_ports or net not in frozen.driver:
            continue
        name, _ = frozen.driver[net]
        if frozen.is_kept(name) or name in dead:
            continue
        if any(loads.get(out) or out in frozen.outputs_ports for out in frozen.outputs_of(name).values()):
            continue
        dead.append(name)
        for pin, input_net in frozen.inputs_of(name).items():
            if (name, pin) in loads.get(input_net, []):
                loads[input_net].remove((name, pin))
            frontier.append(input_net)
    return dead


# ==============================================================================
# Patch file
# ==============================================================================

def tcl_word(text):
    return "{" + text + "}"


# ==============================================================================
# Rectification
# ==============================================================================

# Where the new input function of a register covers the old one (or lies
# inside it), the old logic is kept and ORed (or ANDed) with a term that
# holds only the difference. Inputs on which the difference does not depend
# are set to 0, which is proved, and the term is synthesized on its own.
# The late paths of the old logic then gain a single gate.
def cone_order(netlist, net, is_leaf):
    order = []
    placed = set()
    leaves = set()
    seen = set()
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            name = netlist.driver[current][0]
            if name not in placed:
                placed.add(name)
                order.append(name)
            continue
        if current in seen:
            continue
        seen.add(current)
        if is_leaf(current):
            leaves.add(current)
            continue
        stack.append((current, True))
        name, pin = netlist.driver[current]
        for input_net in netlist.inputs_of(name).values():
            if input_net not in seen:
                stack.append((input_net, False))
    return order, leaves


def leaf_test(netlist):
    def is_leaf(net):
        if net in netlist.inputs or net not in netlist.driver:
            return True
        name = netlist.driver[net][0]
        return netlist.is_kept(name) and not netlist.cells[name][0].startswith("TIE")
    return is_leaf


def evaluate_cone(netlist, functions, order, words):
    values = dict(words)
    for name in order:
        master = netlist.cells[name][0]
        inputs = {pin: values[net] for pin, net in netlist.inputs_of(name).items()}
        for pin, net in netlist.outputs_of(name).items():
            values[net] = evaluate(functions[(master, pin)], inputs, MASK)
    return values


def smt_cone(netlist, prefix, order, leaf_id, functions, fixed, lines, declared):
    def symbol(net):
        leaf = leaf_id(net)
        if leaf is None:
            return "|" + prefix + ":" + net.replace("|", "_") + "|"
        if leaf in fixed:
            return "true" if fixed[leaf] else "false"
        name = "|l:" + leaf.replace("|", "_") + "|"
        if name not in declared:
            declared.add(name)
            lines.append(f"(declare-const {name} Bool)")
        return name

    for name in order:
        master = netlist.cells[name][0]
        names = {pin: symbol(net) for pin, net in netlist.inputs_of(name).items()}
        for pin, net in netlist.outputs_of(name).items():
            lines.append(f"(define-fun {symbol(net)} () Bool {smt(functions[(master, pin)], names)})")
    return symbol


def solve(solver, lines):
    result = subprocess.run([solver, "-in", "-smt2", "-T:300"], input="\n".join(lines + ["(check-sat)"]) + "\n",
                            capture_output=True, text=True)
    answer = (result.stdout.strip().splitlines() or [""])[-1]
    if answer not in ("sat", "unsat"):
        raise PatchError(f"solver gave no answer: {result.stdout.strip()} {result.stderr.strip()}")
    return answer


def liberty_files(platform):
    files = []
    for flavour in ("LVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib.gz")))
            if not found:
                raise PatchError(f"no {group} {flavour} Liberty file in {platform}")
            files.append(found[0])
    return files


def verilog_expression(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"(~{verilog_expression(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def rectify(context, name, pin):
    frozen = context["frozen"]
    patched = context["patched"]
    functions = context["functions"]
    solver = context["solver"]
    old_net = frozen.inputs_of(name)[pin]
    new_net = patched.inputs_of(name)[pin]

    frozen_leaf = leaf_test(frozen)
    patched_leaf = leaf_test(patched)
    old_order, old_leaves = cone_order(frozen, old_net, frozen_leaf)
    new_order, new_leaves = cone_order(patched, new_net, patched_leaf)

    def frozen_id(net):
        return net if frozen_leaf(net) else None

    def patched_id(net):
        if not patched_leaf(net):
            return None
        if net in context["leaf_map"]:
            return context["leaf_map"][net]
        if net in patched.inputs:
            raise PatchError(f"patched input {net} is not in the frozen netlist")
        return "new:" + net

    def build(fixed, tag, lines, declared):
        old_symbol = smt_cone(frozen, "f" + tag, old_order, frozen_id, functions, fixed, lines, declared)
        new_symbol = smt_cone(patched, "p" + tag, new_order, patched_id, functions, fixed, lines, declared)
        return old_symbol(old_net), new_symbol(new_net)

    # Form of the change
    form = None
    for trial in ("or", "and"):
        lines = []
        old, new = build({}, "", lines, set())
        if trial == "or":
            lines.append(f"(assert (and {old} (not {new})))")
        else:
            lines.append(f"(assert (and {new} (not {old})))")
        context["proofs"] += 1
        if solve(solver, lines) == "unsat":
            form = trial
            break
    if form is None:
        return None

    # Leaves the difference term does not read. A leaf whose flip changes the
    # simulated term is read, and every other leaf is decided by a proof.
    words = {}
    for net in old_leaves:
        words[("f", net)] = context["frozen_words"][net]
    for net in new_leaves:
        leaf = patched_id(net)
        words[("p", net)] = context["patched_words"][net] if leaf.startswith("new:") else \
            context["frozen_words"][leaf]
    leaf_of = {key: (key[1] if key[0] == "f" else patched_id(key[1])) for key in words}

    def term(flipped):
        old_words = {net: words[("f", net)] ^ (MASK if frozen_id(net) == flipped else 0) for net in old_leaves}
        new_words = {net: words[("p", net)] ^ (MASK if patched_id(net) == flipped else 0) for net in new_leaves}
        old_value = evaluate_cone(frozen, functions, old_order, old_words)[old_net]
        new_value = evaluate_cone(patched, functions, new_order, new_words)[new_net]
        return new_value & (MASK ^ old_value) if form == "or" else new_value | (MASK ^ old_value)

    def term_symbol(old, new):
        return f"(and {new} (not {old}))" if form == "or" else f"(or {new} (not {old}))"

    reference = term(None)
    fixed = {}
    for leaf in sorted(set(leaf_of.values())):
        if term(leaf) != reference:
            continue
        lines = []
        declared = set()
        old_low, new_low = build({leaf: False}, "a", lines, declared)
        old_high, new_high = build({leaf: True}, "b", lines, declared)
        lines.append(f"(assert (not (= {term_symbol(old_low, new_low)} {term_symbol(old_high, new_high)})))")
        context["proofs"] += 1
        if solve(solver, lines) == "unsat":
            fixed[leaf] = False

    # The reduced term as Verilog statements, for synthesis with the others
    index = context["terms"]
    context["terms"] += 1
    inputs = sorted(set(leaf_of.values()) - set(fixed))
    wires = {}

    def wire(side, net):
        leaf = frozen_id(net) if side == "f" else patched_id(net)
        if leaf is not None:
            return "1'b0" if leaf in fixed else context["input_names"].setdefault(
                leaf, f"leaf_{len(context['input_names'])}")
        if (side, net) not in wires:
            wires[(side, net)] = f"t{index}_w{len(wires)}"
        return wires[(side, net)]

    body = []
    for side, netlist, order in (("f", frozen, old_order), ("p", patched, new_order)):
        for gate in order:
            master = netlist.cells[gate][0]
            names = {input_pin: wire(side, net) for input_pin, net in netlist.inputs_of(gate).items()}
            for output_pin, net in netlist.outputs_of(gate).items():
                body.append(f"    assign {wire(side, net)} = "
                            f"{verilog_expression(functions[(master, output_pin)], names)};")
    old_wire = wire("f", old_net)
    new_wire = wire("p", new_net)
    expression = f"{new_wire} & ~{old_wire}" if form == "or" else f"{new_wire} | ~{old_wire}"
    body.append(f"    assign term_{index} = {expression};")

    def check(term_netlist, term_leaves):
        lines = []
        declared = set()
        old, new = build({}, "", lines, declared)
        term_order, _ = cone_order(term_netlist, f"term_{index}", leaf_test(term_netlist))
        term_symbol_of = smt_cone(term_netlist, "t", term_order,
                                  lambda net: term_leaves.get(net), functions, {}, lines, declared)
        lines.append(f"(assert (not (= {term_symbol(old, new)} {term_symbol_of(f'term_{index}')})))")
        context["proofs"] += 1
        return solve(solver, lines) == "unsat"

    return {"form": form, "old_net": old_net, "index": index, "inputs": len(inputs), "fixed": len(fixed),
            "wires": list(wires.values()), "body": body, "check": check}


# Every difference term is synthesized in one module, so that they share
# logic, and each output is proved equal to its term
def synthesize_terms(context, plans, work):
    names = context["input_names"]
    outputs = [f"term_{plan['index']}" for plan in plans]
    source = os.path.join(work, "terms.v")
    mapped = os.path.join(work, "terms_mapped.v")
    with open(source, "w") as handle:
        handle.write("module eco_terms (" + ", ".join(list(names.values()) + outputs) + ");\n")
        for value in names.values():
            handle.write(f"    input {value};\n")
        for value in outputs:
            handle.write(f"    output {value};\n")
        for plan in plans:
            for value in plan["wires"]:
                handle.write(f"    wire {value};\n")
        for plan in plans:
            handle.write("\n".join(plan["body"]) + "\n")
        handle.write("endmodule\n")

    liberty = " ".join(f"-liberty {path}" for path in context["liberty"])
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in
                        ["DFFHQx4_*", "*x1p*_ASAP7_*", "*xp*_ASAP7_*", "SDF*", "ICG*", "DFFL*", "DHL*", "DLL*"])
    script = (f"read_verilog {source}; synth -flatten -top eco_terms -noabc; "
              f"abc -D 889 {liberty} {dont_use}; opt_clean -purge; "
              f"hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; "
              f"insbuf -buf BUFx2_ASAP7_75t_L A Y; "
              f"write_verilog -noexpr -noattr -nohex -nodec {mapped}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise PatchError(f"term synthesis failed: {result.stderr.strip()[-400:]}")
    netlist = Netlist(mapped, context["outputs"])
    leaves = {value: leaf for leaf, value in names.items()}
    for plan in plans:
        if not plan["check"](netlist, leaves):
            raise PatchError(f"synthesized term {plan['index']} differs from its difference")
    return netlist, leaves


class PatchWriter:
    def __init__(self, frozen, prefix, inverter):
        self.frozen = frozen
        self.prefix = prefix
        self.inverter = inverter
        self.new_nets = {}
        self.referenced = set()
        self.lines = []
        self.cells = 0

    def new_net(self, key):
        if key not in self.new_nets:
            self.new_nets[key] = f"{self.prefix}net_{len(self.new_nets)}"
        return self.new_nets[key]

    def frozen_reference(self, frozen_net):
        self.referenced.add(frozen_net)
        if frozen_net in self.frozen.inputs:
            return ["port", frozen_net]
        name, pin = self.frozen.driver[frozen_net]
        return ["pin", name, pin]

    # A net of a netlist is a frozen net, the inverse of one, a new
    # register's output or a new net
    def reference(self, group, net):
        if net in group["matched"]:
            return self.frozen_reference(group["matched"][net])
        if net in group["inverted"]:
            key = ("inverted", group["inverted"][net])
            if key not in self.new_nets:
                output = self.new_net(key)
                self.add("cell", f"{self.prefix}inv_{len(self.new_nets)}", self.inverter,
                         [["A"] + self.frozen_reference(group["inverted"][net]), ["Y", "net", output]])
            return ["net", self.new_nets[key]]
        if net in group.get("new_leaves", {}):
            return ["net", self.new_net(("patched", group["new_leaves"][net]))]
        return ["net", self.new_net((group["key"], net))]

    def add(self, kind, name, master, connections):
        self.lines.append(f"{kind} {tcl_word(name)} {tcl_word(master)} {{"
                          + " ".join("{" + " ".join(tcl_word(word) for word in connection) + "}"
                                     for connection in connections)
                          + "}")
        self.cells += 1

    def gates(self, group, names, kind="cell"):
        netlist = group["netlist"]
        for name in names:
            master, pins = netlist.cells[name]
            connections = [[pin] + self.reference(group, net) for pin, net in sorted(pins.items())]
            cell_name = name if kind == "register" else f"{self.prefix}{group['tag']}{name.strip('_')}"
            self.add(kind, cell_name, master, connections)

    def connect(self, register, pin, reference, old_driver):
        self.lines.append("connect " + " ".join(tcl_word(word) for word in [register, pin] + reference)
                          + " " + tcl_word(" ".join(old_driver)))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def read_layout_names(path):
    names = set()
    for master, name, connections in CELL.findall(open(path).read()):
        names.add(normal(name))
    if not names:
        raise PatchError(f"no instances read from {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeregfile_128x64",
                                                         "fakeregfile_64x64"])
    parser.add_argument("--prefix", default="eco_1_1_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--work", required=True, help="folder for the synthesized terms")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        outputs = read_directions(args.platform, args.macros)
        functions = read_functions(args.platform)
        frozen = Netlist(args.frozen, outputs)
        patched = Netlist(args.patched, outputs)
        layout = read_layout_names(args.layout)

        # Leaves and shared logic by structure
        matched = match(frozen, patched)
        frozen_leaves = leaf_nets(frozen)
        patched_leaves = leaf_nets(patched)
        leaf_map = {net: matched[net] for net in patched_leaves if net in matched}

        def usable(frozen_net):
            if frozen_net in frozen.inputs:
                return True
            return frozen_net in frozen.driver and frozen.driver[frozen_net][0] in layout

        for net in list(matched):
            if not usable(matched[net]):
                del matched[net]

        # Simulation with shared leaf words
        frozen_words = random_words(frozen_leaves, args.seed)
        new_leaves = {net: group for net, group in patched_leaves.items() if net not in leaf_map}
        new_words = random_words(new_leaves, args.seed + 1)
        patched_words = {net: frozen_words[leaf_map[net]] if net in leaf_map else new_words[net]
                         for net in patched_leaves}
        frozen_values = simulate(frozen, functions, frozen_words)
        patched_values = simulate(patched, functions, patched_words)

        changed, added, ports = difference(frozen, patched, frozen_values, patched_values)
        if ports:
            raise PatchError("output ports changed, which the patch does not handle: " + " ".join(ports))
        if not changed and not added:
            raise PatchError("the two netlists do not differ in simulation")

        # A register that reads a new register but simulates alike is proved
        prover = Prover(frozen, patched, functions, leaf_map, args.solver)
        new_outputs = set(new_leaves)
        for name in sorted(patched.cells):
            if name not in frozen.cells or not SEQUENTIAL.match(patched.cells[name][0]):
                continue
            for pin, net in patched.inputs_of(name).items():
                if (name, pin) in changed or not reaches(patched, net, new_outputs):
                    continue
                if not prover.equal(net, frozen.inputs_of(name)[pin], False, {}):
                    changed.append((name, pin))

        # Changed register inputs, rectified where the change allows
        os.makedirs(args.work, exist_ok=True)
        context = {"frozen": frozen, "patched": patched, "functions": functions, "solver": args.solver,
                   "leaf_map": leaf_map, "frozen_words": frozen_words, "patched_words": patched_words,
                   "liberty": liberty_files(args.platform), "outputs": outputs, "proofs": 0, "terms": 0,
                   "input_names": {}, "term_gates": 0}
        rectified = []
        fallback = []
        for name, pin in changed:
            result = rectify(context, name, pin)
            if result is None:
                fallback.append((name, pin))
            else:
                rectified.append((name, pin, result))

        # New registers, and inputs that could not be rectified, take the
        # patched netlist's cone
        writer = PatchWriter(frozen, args.prefix, args.inverter)
        roots = [patched.cells[name][1][pin] for name, pin in fallback]
        for name in added:
            roots.extend(patched.inputs_of(name).values())
        cells, inverted = cone(frozen, patched, frozen_values, patched_values, matched, prover, roots, usable)
        group = {"netlist": patched, "matched": matched, "inverted": inverted, "key": "p", "tag": "",
                 "new_leaves": {net: net for net in new_leaves}}
        writer.gates(group, cells)
        writer.gates(group, added, kind="register")
        for name, pin in fallback:
            old_net = frozen.inputs_of(name)[pin]
            writer.connect(name, pin, writer.reference(group, patched.cells[name][1][pin]), frozen.driver[old_net])

        term_proofs = 0
        if rectified:
            term, term_leaves = synthesize_terms(context, [result for _, _, result in rectified], args.work)
            term_matched = {net: leaf for net, leaf in term_leaves.items() if not leaf.startswith("new:")}
            term_new = {net: leaf[4:] for net, leaf in term_leaves.items() if leaf.startswith("new:")}
            term_words = {net: (patched_words[leaf[4:]] if leaf.startswith("new:") else frozen_words[leaf])
                          for net, leaf in term_leaves.items()}
            term_values = simulate(term, functions, term_words)
            term_prover = Prover(frozen, term, functions, term_leaves, args.solver)
            term_outputs = [f"term_{result['index']}" for _, _, result in rectified]
            gates, term_inverted = cone(frozen, term, frozen_values, term_values, term_matched, term_prover,
                                        term_outputs, usable)
            term_proofs = term_prover.queries
            term_group = {"netlist": term, "matched": term_matched, "inverted": term_inverted,
                          "key": "t", "tag": "t_", "new_leaves": term_new}
            writer.gates(term_group, gates)
            for name, pin, result in rectified:
                output = writer.new_net(("rectify", result["index"]))
                master = "OR2x2_ASAP7_75t_L" if result["form"] == "or" else "AND2x2_ASAP7_75t_L"
                writer.add("cell", f"{args.prefix}rectify_{result['index']}", master,
                           [["A"] + writer.frozen_reference(result["old_net"]),
                            ["B"] + writer.reference(term_group, f"term_{result['index']}"),
                            ["Y", "net", output]])
                writer.connect(name, pin, ["net", output], frozen.driver[result["old_net"]])
            context["term_gates"] = len(gates)
        writer.write(args.patch)

        removed_loads = [(frozen.cells[name][1][pin], (name, pin)) for name, pin in fallback]
        dead = dead_cells(frozen, removed_loads, writer.referenced)
    except PatchError as error:
        print(f"netlist_patch: FAIL {error}")
        return 1

    rows = [
        ("frozen netlist cells", len(frozen.cells)),
        ("patched netlist cells", len(patched.cells)),
        ("register inputs changed", len(changed)),
        ("register inputs rectified", len(rectified)),
        ("registers added", len(added)),
        ("difference term gates", context["term_gates"]),
        ("patch cells", writer.cells),
        ("patch nets", len(writer.new_nets)),
        ("frozen nets read", len(writer.referenced)),
        ("proofs run", prover.queries + term_proofs + context["proofs"]),
        ("frozen gates left unloaded", len(dead)),
    ]
    with open(args.summary, "w") as handle:
        for label, value in rows:
            handle.write(f"{label:<28} {value}\n")
        for name, pin in fallback:
            handle.write(f"replaced  {name}/{pin}\n")
        for name, pin, result in rectified:
            handle.write(f"rectified {name}/{pin} {result['form'].upper()} with a term of {result['inputs']} inputs "
                         f"({result['fixed']} proved unread)\n")
        for name in added:
            handle.write(f"added     {name} {patched.cells[name][0]}\n")
        for line in writer.lines:
            handle.write(f"patch     {line}\n")
        for name in dead:
            handle.write(f"unloaded  {name} {frozen.cells[name][0]}\n")
    print(open(args.summary).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
