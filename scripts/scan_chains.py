#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "L_HI", "L_LO", "GCLK"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_TIED_PINS = ("CLK", "SCD", "SCE")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def fail(message):
    sys.exit(f"scan_chains.py: {message}")


# NETLIST READER
# Reads the structural Verilog that the router writes: declarations, assigns and cell or
# module instances with named pins. Every connection is expanded to single bits.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"expected {expected!r}, found {token!r} near token {self.at}")
        self.at += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            else:
                cell = word
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
        self.take("endmodule")
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            reader = Reader(tokens_of(open(path).read()))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        while reader.peek() is not None:
            if reader.peek() != "module":
                fail(f"{path}: expected a module, found {reader.peek()!r}")
            module = reader.module()
            modules[module.name] = module
    return modules


# FLAT CONNECTIVITY
# Nets are named by their hierarchical path. Module ports and assigns join nets into one
# electrical node, kept as a union-find.
class Nodes:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def flatten(modules, top):
    nodes = Nodes()
    cells = []

    def visit(module, prefix):
        for left, right in module.assigns:
            nodes.join(prefix + left, prefix + right)
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                for port, bits in pins.items():
                    inner = port_bits(child, port)
                    if len(inner) != len(bits):
                        fail(f"{prefix}{name}.{port}: {len(bits)} bits connected to a port of {len(inner)}")
                    for outer, bit in zip(bits, inner):
                        nodes.join(prefix + outer, f"{prefix}{name}/{bit}")
                visit(child, f"{prefix}{name}/")
            else:
                cells.append((cell, prefix + name, {pin: [prefix + bit for bit in bits] for pin, bits in pins.items()}))

    visit(modules[top], "")
    return nodes, cells


# CHAIN TRACE
def trace(modules, top, scan_in, scan_out):
    nodes, cells = flatten(modules, top)
    loads = defaultdict(list)
    drivers = defaultdict(set)
    scan_flops = {}
    for cell, name, pins in cells:
        if SCAN_FLOP.match(cell):
            scan_flops[name] = pins
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for bit in bits:
                    if not bit.startswith("1'b"):
                        loads[nodes.find(bit)].append((cell, name, pin, pins))
            else:
                for bit in bits:
                    drivers[nodes.find(bit)].add(cell)
    for port, direction in modules[top].directions.items():
        if direction != "output":
            for bit in port_bits(modules[top], port):
                drivers[nodes.find(bit)].add("port")
    outputs = {nodes.find(bit): index for index, bit in enumerate(reversed(port_bits(modules[top], scan_out)))}

    def next_elements(net, inverted):
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            node, parity = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in outputs:
                found.append(("port", outputs[node], parity))
            for cell, name, pin, pins in loads[node]:
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, parity, pins))
                elif BUFFER.match(cell) and pin == "A":
                    stack += [(nodes.find(bit), parity) for bit in pins.get("X", [])]
                elif INVERTER.match(cell) and pin == "A":
                    stack += [(nodes.find(bit), not parity) for bit in pins.get("Y", [])]
        return found

    chains = []
    visited = set()
    for index, bit in enumerate(reversed(port_bits(modules[top], scan_in))):
        net, parity, flops, first, last = nodes.find(bit), False, 0, "", ""
        while True:
            found = next_elements(net, parity)
            if len(found) != 1:
                where = last or bit
                what = ", ".join(str(item[1]) for item in found) or "nothing"
                fail(f"chain {index}: after {where} the chain reaches {what}")
            kind, name, parity = found[0][:3]
            if kind == "port":
                if name != index:
                    fail(f"chain {index} ends at {scan_out}[{name}]")
                break
            if name in visited:
                fail(f"chain {index}: {name} is reached twice")
            visited.add(name)
            flops += 1
            first, last = first or name, name
            pins = found[0][3]
            if "Q" in pins and pins["Q"]:
                net = nodes.find(pins["Q"][0])
            elif "Q_N" in pins and pins["Q_N"]:
                net, parity = nodes.find(pins["Q_N"][0]), not parity
            else:
                fail(f"chain {index}: {name} has no output connected")
        chains.append((index, flops, parity, first, last))

    # UNCHAINED FLOPS
    # A spare flop is left off the chains when its clock and scan pins sit on tie nets. A pin on
    # a constant of the netlist or on a net with any other driver is not tied.
    def tied(bits):
        return len(bits) == 1 and drivers[nodes.find(bits[0])] and drivers[nodes.find(bits[0])] <= TIE_CELLS

    spares, strays = [], []
    for name in sorted(set(scan_flops) - visited):
        if not name.rsplit("/", 1)[-1].startswith("spare_"):
            strays.append((name, ""))
            continue
        untied = [pin for pin in SPARE_TIED_PINS if not tied(scan_flops[name].get(pin, []))]
        if untied:
            strays.append((name, f" (a spare flop, but {', '.join(untied)} not on a tie net)"))
        else:
            spares.append(name)
    return chains, spares, strays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="ccr_top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--table", required=True, help="chain lengths for the testbench, one hex word a chain")
    parser.add_argument("--report")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    chains, spares, strays = trace(modules, args.top, args.scan_in, args.scan_out)

    # The testbench reads the length in bits 15:0 and the inversion in bit 16.
    with open(args.table, "w") as table:
        for index, flops, inverted, first, last in chains:
            table.write(f"{(int(inverted) << 16) | flops:05x}\n")
    lines = [f"chain {index:2d}: {flops:5d} flops{' inverted' if inverted else ''}, {first} to {last}"
             for index, flops, inverted, first, last in chains]
    total = sum(chain[1] for chain in chains)
    lines.append(f"{len(chains)} chains, {total} scan flops on them, {len(spares) + len(strays)} scan flops on none")
    where = Counter(name.rsplit("/", 1)[0] if "/" in name else args.top for name in spares)
    lines.append(f"spare flops, tied, on no chain: {len(spares)}"
                 + (f" ({', '.join(f'{place} {count}' for place, count in sorted(where.items()))})" if spares else ""))
    listed = [f"spare flop: {name}" for name in spares]
    unchained = [f"not on a chain: {name}{reason}" for name, reason in strays[:20]]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + listed + unchained) + "\n")
    if len(spares) > 20:
        listed = listed[:20] + [f"... and {len(spares) - 20} more spare flops, all in the report"]
    print("\n".join(lines + listed + unchained))
    if strays:
        fail(f"{len(strays)} scan flops are on no chain")


if __name__ == "__main__":
    main()
