#!/usr/bin/env python3
# ==============================================================================
# scan_trace.py                  Scan chain trace of the gate netlist
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["rck0", "rck1", "rck2", "rck3", "mclk",
                "clk_core", "clk_core", "clk_core", "clk_core", "clk_core"]

# Asynchronous flops of the reset synchronizers, which have no scan twin
UNCHAINED = re.compile(r"^u_reset_\w+\.hold\[[01]\]")

# Spare cells are tied off and stay out of the chains. They are known by
# their name alone, so a working flop given this prefix would pass unseen.
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


# ==============================================================================
# Cell and macro pin directions
# ==============================================================================

def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            for group in re.findall(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
                                    r"(\w+(?:\s*,\s*\w+)*)", body):
                names.update(name.strip() for name in group.split(","))
            outputs[module] = names
    return outputs


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)


def kind_of(cell):
    base = base_name(cell)
    if re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith("DFF"):
        return "flop"
    return "logic"


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        if kind == "other":
            fail(f"unexpected character {value!r}")
        yield kind, value


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = next(self.stream, (None, None))

    def peek(self):
        return self.ahead[1]

    def take(self, expected=None):
        kind, value = self.ahead
        if value is None:
            fail("unexpected end of netlist")
        if expected is not None and value != expected:
            fail(f"expected '{expected}', found '{value}'")
        self.ahead = next(self.stream, (None, None))
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, netlist):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        kind, value = self.ahead
        self.take()
        if kind == "number":
            return ["'" + value]
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return netlist.bits(value)


def parse(path):
    netlist = Netlist()
    parser = Parser(open(path).read())
    parser.take("module")
    parser.take()
    parser.take("(")
    while parser.take() != ")":
        pass
    parser.take(";")

    while True:
        word = parser.take()
        if word == "endmodule":
            break

        if word in ("input", "output", "inout", "wire"):
            span = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.take()
                if span:
                    netlist.ranges[name] = span
                if word != "wire":
                    netlist.ports[name] = word
                if parser.take() == ";":
                    break
            continue

        if word == "assign":
            target = parser.expression(netlist)
            parser.take("=")
            source = parser.expression(netlist)
            parser.take(";")
            if len(target) != len(source):
                fail(f"assign of unequal widths to {target[0]}")
            for left, right in zip(target, source):
                name = f"assign {left}"
                netlist.cells[name] = "assign"
                netlist.pins[name] = {"A": right, "Y": left}
            continue

        cell = word
        name = parser.take()
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            bits = parser.expression(netlist) if parser.peek() != ")" else []
            parser.take(")")
            pins[pin] = bits[0] if len(bits) == 1 else bits
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        if pins:
            netlist.cells[name] = cell
            netlist.pins[name] = pins
    return netlist


def find_drivers(netlist, outputs):
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(port):
                netlist.drivers[bit] = ("port", bit)

    unknown = set()
    for name, cell in netlist.cells.items():
        if cell == "assign":
            driven = ["Y"]
        else:
            known = outputs.get(kit_name(cell), outputs.get(cell))
            if known is None:
                unknown.add(cell)
                continue
            driven = known & netlist.pins[name].keys()
        for pin in driven:
            connection = netlist.pins[name][pin]
            for bit in connection if isinstance(connection, list) else [connection]:
                if bit in netlist.drivers:
                    fail(f"net {bit} has two drivers, {netlist.drivers[bit][0]} and {name}")
                netlist.drivers[bit] = (name, pin)
    if unknown:
        fail("no model for cells " + ", ".join(sorted(unknown)))


# ==============================================================================
# Tracing
# ==============================================================================

def walk_back(netlist, bit, pass_pins):
    """Follow a net back through buffers and inverters to its source."""
    inversions = 0
    for _ in range(10000):
        if bit not in netlist.drivers:
            return ("undriven", bit), inversions
        source, pin = netlist.drivers[bit]
        if source == "port":
            return ("port", pin), inversions
        kind = "buffer" if netlist.cells[source] == "assign" else kind_of(netlist.cells[source])
        if kind not in pass_pins:
            return ("cell", source, pin), inversions
        if kind == "inverter":
            inversions += 1
        bit = netlist.pins[source][pass_pins[kind]]
    fail(f"loop behind net {bit}")


def clock_of(netlist, flop):
    origin, inversions = walk_back(netlist, netlist.pins[flop]["CLK"],
                                   {"buffer": "A", "inverter": "A", "gate": "CLK"})
    if origin[0] != "port":
        return None
    falling = base_name(netlist.cells[flop]).startswith("SDFL")
    return origin[1], (inversions + falling) % 2 == 1


def trace(netlist):
    scan = sorted(name for name, cell in netlist.cells.items() if kind_of(cell) == "scan")
    plain = sorted(name for name, cell in netlist.cells.items() if kind_of(cell) == "flop")
    if not scan:
        fail("no scan flops in the netlist")
    for port in ("scan_in", "scan_out"):
        width = len(netlist.bits(port)) if port in netlist.ports else 0
        if width != len(CHAIN_CLOCKS):
            fail(f"{port} has {width} bits, {len(CHAIN_CLOCKS)} expected")

    # Scan source of every SI pin and scan output
    path = {"buffer": "A", "inverter": "A"}
    successors = defaultdict(list)
    for flop in scan:
        origin, inversions = walk_back(netlist, netlist.pins[flop]["SI"], path)
        successors[origin[:2]].append((flop, inversions))

    problems = []
    chains = []
    chained = set()
    for chain, expected_clock in enumerate(CHAIN_CLOCKS):
        origin, tail_inversions = walk_back(netlist, f"scan_out[{chain}]", path)
        if origin[0] != "cell" or origin[2] != "QN" or origin[1] not in scan:
            problems.append(f"chain {chain}: scan_out[{chain}] is not fed from a scan flop ({origin[1]})")
            chains.append((chain, expected_clock, 0, 0, "-"))
            continue
        last = origin[1]

        current = ("port", f"scan_in[{chain}]")
        flops = []
        inversions = 0
        clocks = set()
        unclocked = 0
        while True:
            following = successors.get(current, [])
            if current[0] == "cell" and current[1] == last:
                if following:
                    problems.append(f"chain {chain}: {last} feeds scan_out[{chain}] and "
                                    f"also {following[0][0]}")
                break
            if len(following) != 1:
                where = current[1]
                if not following:
                    problems.append(f"chain {chain}: ends at {where} after {len(flops)} flops, "
                                    f"before reaching scan_out[{chain}]")
                else:
                    problems.append(f"chain {chain}: {where} feeds {len(following)} SI pins "
                                    f"({', '.join(flop for flop, _ in following[:3])})")
                break
            flop, path_inversions = following[0]
            if flop in chained:
                problems.append(f"chain {chain}: {flop} is reached twice")
                break
            chained.add(flop)
            flops.append(flop)
            inversions += path_inversions
            clock = clock_of(netlist, flop)
            if clock is None:
                if not unclocked:
                    problems.append(f"chain {chain}: clock of {flop} does not come from a port")
                unclocked += 1
            else:
                clocks.add(clock)
            current = ("cell", flop)

        complete = bool(flops) and flops[-1] == last and not unclocked
        if complete and len(clocks) > 1:
            names = ", ".join(sorted(f"{port}{' inverted' if inverted else ''}"
                                     for port, inverted in clocks))
            problems.append(f"chain {chain}: crosses clocks ({names})")
            complete = False
        if complete and clocks and next(iter(clocks))[0] != expected_clock:
            problems.append(f"chain {chain}: on {next(iter(clocks))[0]}, {expected_clock} expected")
            complete = False
        if complete:
            # Every stage inverts from SI to QN
            total = len(flops) + inversions + tail_inversions
            chains.append((chain, expected_clock, len(flops), inversions + tail_inversions,
                           "odd" if total % 2 else "even"))
        else:
            chains.append((chain, expected_clock, 0, 0, "-"))

    # Coverage
    outside = [flop for flop in scan if flop not in chained]
    spares = [flop for flop in outside if flop.startswith(SPARE_PREFIX)]
    unchained = [flop for flop in outside if not flop.startswith(SPARE_PREFIX)]
    if unchained:
        problems.append(f"{len(unchained)} of {len(scan)} scan flops are in no chain "
                        f"(first {unchained[0]})")
    strays = [flop for flop in plain if not UNCHAINED.match(flop)]
    if strays:
        problems.append(f"{len(strays)} flops without scan outside the reset synchronizers "
                        f"(first {strays[0]})")

    return chains, problems, len(scan), len(plain), len(spares)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    args = parser.parse_args()

    cell_models = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    if not cell_models:
        print(f"scan_trace: no cell models in {args.cells}")
        return 1
    try:
        outputs = read_outputs(cell_models + args.macros)
        netlist = parse(args.netlist)
        find_drivers(netlist, outputs)
        chains, problems, scan, plain, spares = trace(netlist)
    except (NetlistError, OSError) as error:
        print(f"scan_trace: {error}")
        return 1

    traced = [chain for chain in chains if chain[2]]
    print(f"scan_trace: {scan} scan flops, {plain} flops without scan, "
          f"{sum(chain[2] for chain in traced)} flops in {len(traced)} chains, "
          f"{spares} spare flops outside")
    for problem in problems:
        print(f"scan_trace: {problem}")

    with open(args.table, "w") as table:
        for chain in chains:
            table.write("%d %s %d %d %s\n" % chain)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
