#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length, clock and ends of each, with the stitching rules checked."""

import argparse
import glob
import os
import re
import sys

MAX_LENGTH = 1000

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    """MSB-first bits of a Verilog number, as '0', '1', 'x' or 'z'."""
    literal = literal.replace("_", "").replace(" ", "")
    if "'" not in literal:
        return list(format(int(literal), "032b"))
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if width is None:
        bits = list(format(int(digits), "b"))
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * width)
            else:
                bits.extend(format(int(digit, 16), f"0{width}b"))
    if size:
        size = int(size)
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = ([pad] * size + bits)[-size:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # declaration order
        self.directions = {}     # port -> input/output/inout
        self.ranges = {}         # net -> (msb, lsb) or None
        self.instances = []      # (type, name, connections) with connections a dict or a list
        self.assigns = []        # (lhs expression, rhs expression)

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{text}' (token {self.position})")

    def number(self):
        kind, text = self.next()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{text}'")
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, text = self.next()
            if text in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        _, name = self.next()
        module = Module(name)
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.header(module)
        self.expect(";")
        while True:
            kind, text = self.peek()
            if kind is None:
                raise NetlistError(f"{self.path}: module {name} has no endmodule")
            if text == "endmodule":
                self.next()
                return module
            if text in DECLARATIONS:
                self.declaration(module)
            elif text == "assign":
                self.next()
                while True:
                    lhs = self.expression()
                    self.expect("=")
                    rhs = self.expression()
                    module.assigns.append((lhs, rhs))
                    if self.next()[1] == ";":
                        break
            elif text in ("parameter", "localparam", "defparam", "specparam"):
                self.skip_statement()
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: cannot read '{text}' in module {name}")

    def header(self, module):
        self.expect("(")
        direction = None
        span = None
        while self.peek()[1] != ")":
            kind, text = self.next()
            if text in DIRECTIONS:
                direction = text
                span = None
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.next()
                span = self.range()
                continue
            if text == ",":
                continue
            module.ports.append(text)
            if direction:
                module.directions[text] = direction
                module.ranges[text] = span
        self.expect(")")

    def declaration(self, module):
        _, keyword = self.next()
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.next()
        span = self.range()
        while True:
            _, name = self.next()
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                module.ranges[name] = span
            elif name not in module.ranges:
                module.ranges[name] = span
            if self.peek()[1] == "=":
                self.next()
                module.assigns.append(([("net", name, "all")], self.expression()))
            kind, text = self.next()
            if text == ";":
                return
            if text != ",":
                raise NetlistError(f"{self.path}: cannot read declaration near '{text}'")

    def skip_group(self):
        self.next()
        self.expect("(")
        depth = 1
        while depth:
            _, text = self.next()
            depth += {"(": 1, ")": -1}.get(text, 0)

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def instance(self, module):
        _, cell = self.next()
        if self.peek()[1] == "#":
            self.skip_group()
        _, name = self.next()
        self.expect("(")
        named = self.peek()[1] == "."
        connections = {} if named else []
        while self.peek()[1] != ")":
            if named:
                self.expect(".")
                _, pin = self.next()
                self.expect("(")
                connections[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.expect(")")
            else:
                connections.append(self.expression())
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        """MSB-first bits: ('net', name, index) or ('const', value)."""
        kind, text = self.peek()
        if text == "{":
            self.next()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                _, text = self.next()
                if text == "}":
                    return bits
                if text != ",":
                    raise NetlistError(f"{self.path}: cannot read concatenation near '{text}'")
        if kind == "number":
            self.next()
            return [("const", bit) for bit in constant_bits(text)]
        if kind == "name":
            self.next()
            if self.peek()[1] == "[":
                self.next()
                msb = self.number()
                lsb = msb
                if self.peek()[1] == ":":
                    self.next()
                    lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [("net", text, index) for index in range(msb, lsb + step, step)]
            return [("net", text, "all")]
        raise NetlistError(f"{self.path}: cannot read expression at '{text}'")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def read_cell_ports(paths):
    """Pin directions and ranges of library cells and macros, from their simulation models."""
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);",
                             re.MULTILINE)
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for match in declaration.finditer(body.group(2)):
                span = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                for pin in match.group(5).split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = (match.group(1), span)
            cells[body.group(1)] = pins
    return cells


class Design:
    """The netlist flattened below its top, down to library cells and macros."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = []
        self.instances = []      # (hierarchical name, cell type, {pin bit: net id}, {pin bit: direction})
        self.constants = {}
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        self.top = modules[top]
        self.top_ports = {}
        bindings = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = self.new_net()
                bindings[bit] = net
                self.top_ports[bit] = (self.top.directions.get(port), net)
        self.elaborate(self.top, "", bindings)

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net()
        return self.constants[value]

    def elaborate(self, module, prefix, bindings):
        local = dict(bindings)

        def resolve(bits):
            nets = []
            for bit in bits:
                if bit[0] == "const":
                    nets.append(self.constant(bit[1]))
                    continue
                _, name, index = bit
                keys = module.bits(name) if index == "all" else [(name, index)]
                for key in keys:
                    if key not in local:
                        local[key] = self.new_net()
                    nets.append(local[key])
            return nets

        for lhs, rhs in module.assigns:
            left, right = resolve(lhs), resolve(rhs)
            for target, source in zip(reversed(left), reversed(right)):
                self.join(target, source)

        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                if isinstance(connections, list):
                    connections = dict(zip(child.ports, connections))
                child_bindings = {}
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    pin_bits = child.bits(pin)
                    nets = resolve(expression)
                    for bit, net in zip(reversed(pin_bits), reversed(nets)):
                        child_bindings[bit] = net
                self.elaborate(child, path + "/", child_bindings)
            elif cell in self.cells:
                pins = self.cells[cell]
                if isinstance(connections, list):
                    raise NetlistError(f"{path}: {cell} is connected by position")
                nets = {}
                directions = {}
                for pin, expression in connections.items():
                    if pin not in pins:
                        raise NetlistError(f"{path}: {cell} has no pin {pin}")
                    direction, span = pins[pin]
                    if span is None:
                        names = [pin]
                    else:
                        step = -1 if span[0] >= span[1] else 1
                        names = [f"{pin}[{index}]" for index in range(span[0], span[1] + step, step)]
                    for pin_bit, net in zip(reversed(names), reversed(resolve(expression))):
                        nets[pin_bit] = net
                        directions[pin_bit] = direction
                self.instances.append((path, cell, nets, directions))
            else:
                raise NetlistError(f"{path}: no model or module for {cell}")


def cell_kind(cell, pins):
    if "SCD" in pins:
        return "scan_flop"
    if "GCLK" in pins:
        return "clock_gate"
    if re.match(r"sg13g2_(buf|dlygate|clkbuf)", cell) and "X" in pins:
        return "buffer"
    if re.match(r"sg13g2_(inv|clkinv)", cell) and "Y" in pins:
        return "inverter"
    if re.match(r"sg13g2_dl", cell) and "D" in pins and "Q" in pins:
        return "latch"
    if "CLK" in pins and "Q" in pins:
        return "flop"
    return "other"


class Chains:
    def __init__(self, design, scan_in, scan_out, scan_enable):
        self.design = design
        self.problems = []
        self.drivers = {}
        for index, (path, cell, nets, directions) in enumerate(design.instances):
            for pin, net in nets.items():
                if directions[pin] == "output":
                    root = design.find(net)
                    if root in self.drivers:
                        self.problems.append(f"net of {path}/{pin} has two drivers")
                    self.drivers[root] = ("cell", index, pin)
        for (name, index), (direction, net) in design.top_ports.items():
            if direction == "input":
                self.drivers[design.find(net)] = ("port", name, index)
        for value, net in design.constants.items():
            self.drivers[design.find(net)] = ("const", value, None)
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.clock_cache = {}

    def net_of(self, instance, pin):
        path, cell, nets, _ = self.design.instances[instance]
        if pin not in nets:
            raise NetlistError(f"{path} ({cell}) has no connection on {pin}")
        return self.design.find(nets[pin])

    def describe(self, driver):
        if driver is None:
            return "an undriven net"
        if driver[0] == "cell":
            path, cell, _, _ = self.design.instances[driver[1]]
            return f"{path} ({cell}) pin {driver[2]}"
        if driver[0] == "port":
            return f"port {driver[1]}" + ("" if driver[2] is None else f"[{driver[2]}]")
        return f"constant {driver[1]}"

    def through_buffers(self, net):
        """The driver behind buffers and inverters, and whether the path inverts."""
        inverted = False
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                return driver, inverted
            _, cell, _, _ = self.design.instances[driver[1]]
            kind = cell_kind(cell, self.design.cells[cell])
            if kind == "buffer":
                net = self.net_of(driver[1], "A")
            elif kind == "inverter":
                net = self.net_of(driver[1], "A")
                inverted = not inverted
            else:
                return driver, inverted
        raise NetlistError("buffer loop")

    def clock_of(self, instance):
        net = self.net_of(instance, "CLK")
        if net in self.clock_cache:
            return self.clock_cache[net]
        inverted = False
        start = net
        while True:
            driver, flipped = self.through_buffers(net)
            inverted ^= flipped
            if driver is not None and driver[0] == "cell":
                _, cell, _, _ = self.design.instances[driver[1]]
                if cell_kind(cell, self.design.cells[cell]) == "clock_gate":
                    net = self.net_of(driver[1], "CLK")
                    continue
            break
        if driver is not None and driver[0] == "port":
            clock = driver[1] + (" falling" if inverted else "")
        else:
            clock = "unknown: " + self.describe(driver)
        self.clock_cache[start] = clock
        return clock

    def trace(self, out_index):
        """Flops of the chain at scan_out[out_index], from scan_in to scan_out."""
        port = self.design.top_ports.get((self.scan_out, out_index))
        if port is None:
            raise NetlistError(f"no port {self.scan_out}[{out_index}]")
        net = self.design.find(port[1])
        flops = []
        seen = set()
        inverted = False
        lockups = []
        while True:
            driver, flipped = self.through_buffers(net)
            inverted ^= flipped
            if driver is None or driver[0] == "const":
                raise NetlistError(f"chain {out_index} is broken: "
                                   f"{'scan_out' if not flops else flops[-1][0]} is fed by {self.describe(driver)}")
            if driver[0] == "port":
                if driver[1] != self.scan_in or driver[2] is None:
                    raise NetlistError(f"chain {out_index} starts at {self.describe(driver)}")
                flops.reverse()
                lockups.reverse()
                return driver[2], flops, inverted, lockups
            _, index, pin = driver
            path, cell, _, _ = self.design.instances[index]
            kind = cell_kind(cell, self.design.cells[cell])
            if index in seen:
                raise NetlistError(f"chain {out_index} loops at {path}")
            seen.add(index)
            if kind == "scan_flop" and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                flops.append((path, index))
                net = self.net_of(index, "SCD")
            elif kind == "latch" and pin == "Q":
                lockups.append(path)
                net = self.net_of(index, "D")
            elif re.match(r"sg13g2_and2_", cell) and pin == "X" and self.gated_by_scan_enable(index):
                net = self.gated_by_scan_enable(index)
            elif cell.startswith("sg13g2_tie"):
                raise NetlistError(f"chain {out_index} is tied off by {path} ({cell})")
            else:
                raise NetlistError(f"chain {out_index} passes through {self.describe(driver)}, "
                                   f"which cannot be followed")

    def gated_by_scan_enable(self, index):
        """For an AND that holds a scan input low outside shift, the net of its data input."""
        first, second = self.net_of(index, "A"), self.net_of(index, "B")
        for enable, data in ((second, first), (first, second)):
            driver, inverted = self.through_buffers(enable)
            if driver is not None and driver[0] == "port" and driver[1] == self.scan_enable and not inverted:
                return data
        return None

    def scan_enable_ok(self, index):
        driver, inverted = self.through_buffers(self.net_of(index, "SCE"))
        return driver is not None and driver[0] == "port" and driver[1] == self.scan_enable and not inverted


def rtl_synchronizers(rtl_dirs):
    """Instance names of the synchronizer wrappers in the RTL."""
    names = set()
    pattern = re.compile(r"\b(?:sdm_sync|sdm_reset_sync)\s+(?:#\s*\(.*?\)\s*)?\\?([A-Za-z_][\w$]*)\s*\(", re.DOTALL)
    for directory in rtl_dirs:
        for path in glob.glob(os.path.join(directory, "**", "*.v"), recursive=True) + \
                glob.glob(os.path.join(directory, "**", "*.sv"), recursive=True):
            with open(path, errors="replace") as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
            names.update(pattern.findall(text))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="stitched netlist, and the netlists of any hardened blocks in it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell or macro simulation model (repeatable)")
    parser.add_argument("--rtl", action="append", default=[], help="RTL folder, searched for synchronizer instances")
    parser.add_argument("--chains", type=int, help="expected number of chains (the width of scan_out)")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--plusargs", help="write the chains as testbench plusargs to this file")
    parser.add_argument("--list", help="write every chain's flops, in shift order, to this file")
    arguments = parser.parse_args()

    try:
        cells = read_cell_ports(arguments.lib)
        modules = read_modules(arguments.netlists)
        for name in list(modules):
            if name in cells:
                del cells[name]
        design = Design(modules, cells, arguments.top)
        chains = Chains(design, arguments.scan_in, arguments.scan_out, arguments.scan_enable)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    synchronizers = rtl_synchronizers(arguments.rtl)
    if arguments.rtl and not synchronizers:
        print("scan_chains: FAIL: no synchronizer instances found in the RTL")
        return 1
    first_stage = re.compile(r"(?:^|[./])(?:" + "|".join(map(re.escape, sorted(synchronizers))) +
                             r")(?:\[\d+\])?\.stage1(?:$|[$\[.])") if synchronizers else None

    outputs = sorted(index for name, index in design.top_ports if name == arguments.scan_out)
    problems = list(chains.problems)
    if not outputs:
        problems.append(f"the top has no {arguments.scan_out} port")
    if arguments.chains is not None and len(outputs) != arguments.chains:
        problems.append(f"{len(outputs)} {arguments.scan_out} bits, {arguments.chains} expected")

    results = []
    owner = {}
    for out_index in outputs:
        try:
            in_index, flops, inverted, lockups = chains.trace(out_index)
        except NetlistError as error:
            problems.append(str(error))
            continue
        clocks = {}
        for path, index in flops:
            clocks.setdefault(chains.clock_of(index), []).append(path)
            if index in owner:
                problems.append(f"{path} sits on chains {owner[index]} and {out_index}")
            owner[index] = out_index
            if not chains.scan_enable_ok(index):
                problems.append(f"chain {out_index}: scan enable of {path} does not come from {arguments.scan_enable}")
        results.append((out_index, in_index, flops, inverted, lockups, clocks))

        if not flops:
            problems.append(f"chain {out_index} has no flops")
            continue
        if len(flops) > arguments.max_length:
            problems.append(f"chain {out_index} has {len(flops)} flops, over {arguments.max_length}")
        if len(clocks) > 1:
            summary = ", ".join(f"{clock} ({len(paths)} flops, first {paths[0]})" for clock, paths in clocks.items())
            problems.append(f"chain {out_index} mixes clocks: {summary}")
        for clock in clocks:
            if clock.startswith("unknown"):
                problems.append(f"chain {out_index}: clock of {clocks[clock][0]} comes from {clock[9:]}")
        last_path, last_index = flops[-1]
        if first_stage and first_stage.search(last_path):
            problems.append(f"chain {out_index} ends on synchronizer first stage {last_path}")
        data_driver, _ = chains.through_buffers(chains.net_of(last_index, "D"))
        if data_driver and data_driver[0] == "cell":
            source_cell = design.instances[data_driver[1]][1]
            if cell_kind(source_cell, cells[source_cell]) in ("scan_flop", "flop"):
                source_clock = chains.clock_of(data_driver[1])
                if source_clock != chains.clock_of(last_index):
                    problems.append(f"chain {out_index} ends on {last_path}, which captures "
                                    f"{design.instances[data_driver[1]][0]} from clock {source_clock}")

    scan_flops = [index for index, (path, cell, _, _) in enumerate(design.instances)
                  if cell_kind(cell, cells[cell]) == "scan_flop"]
    plain_flops = [path for path, cell, _, _ in design.instances if cell_kind(cell, cells[cell]) == "flop"]
    loose = [design.instances[index][0] for index in scan_flops if index not in owner]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {', '.join(loose[:3])}")

    print(f"scan chains of {arguments.top}: {len(results)} chains, {len(owner)} of {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops without scan")
    print(f"{'chain':>5} {'in':>3} {'length':>6} {'inverted':>8}  {'clock':<12} first, last")
    for out_index, in_index, flops, inverted, lockups, clocks in results:
        ends = f"{flops[0][0]}, {flops[-1][0]}" if flops else "-"
        print(f"{out_index:>5} {in_index:>3} {len(flops):>6} {'yes' if inverted else 'no':>8}  "
              f"{'/'.join(clocks):<12} {ends}")
        if lockups:
            print(f"{'':>5} lockup latches: {', '.join(lockups)}")
    stages = [(out_index, position + 1, len(flops), path)
              for out_index, _, flops, _, _, _ in results
              for position, (path, _) in enumerate(flops)
              if first_stage and first_stage.search(path)]
    for out_index, position, length, path in stages:
        print(f"synchronizer first stage {path} is flop {position} of {length} on chain {out_index}")

    if arguments.plusargs:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.plusargs)), exist_ok=True)
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"// Generated by scripts/scan_chains.py from {' '.join(arguments.netlists)}\n")
            handle.write(f"+chain_count={len(outputs)}\n")
            for out_index, in_index, flops, inverted, _, _ in results:
                handle.write(f"+chain{out_index}_input={in_index} +chain{out_index}_length={len(flops)} "
                             f"+chain{out_index}_inverted={int(inverted)}\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# Generated by scripts/scan_chains.py from {' '.join(arguments.netlists)}\n")
            for out_index, in_index, flops, _, _, clocks in results:
                handle.write(f"chain {out_index} scan_in[{in_index}] {len(flops)} {'/'.join(clocks)}\n")
                handle.writelines(f"  {path}\n" for path, _ in flops)

    for problem in problems:
        print(f"scan_chains: FAIL: {problem}")
    if problems:
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
