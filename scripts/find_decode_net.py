#!/usr/bin/env python3
"""Find the nets of a flat netlist that equal the AHB slave's decode of read address 0."""

import argparse
import random
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}
SOURCE_CELLS = re.compile(r"sg13g2_(sdf|df|dlh|dll)|^(?!sg13g2_)")
PATTERNS = 1 << 14


def fail(message):
    sys.exit(f"find_decode_net.py: {message}")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no cell read from {path}")
    return cells, drivers


def read_functions(path):
    lib = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", lib)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(lib)
        body = lib[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
            expression = pin.group(2).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[(match.group(1), pin.group(1))] = expression
    if not functions:
        fail(f"no cell function read from {path}")
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the released top's final netlist")
    parser.add_argument("--liberty", required=True, help="the cell library, for the cells' functions")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    mask = (1 << PATTERNS) - 1
    rng = random.Random(args.seed)

    # Address bits are mostly 0, so that address 0 turns up in about a third of the patterns.
    def biased():
        value = 0
        for bit in range(PATTERNS):
            if rng.random() >= 0.88:
                value |= 1 << bit
        return value

    values = {}
    registers = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_sdf") and "Q" in pins:
            registers[name.replace("\\", "").split("$")[0]] = pins["Q"]

    def source(net):
        plain = net.replace("\\", "")
        if re.match(r"haddr\[\d+\]$", plain) or "phase_addr" in plain:
            return biased()
        return rng.getrandbits(PATTERNS)

    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in values:
            return values[net]
        driver = drivers.get(net)
        if driver is None or SOURCE_CELLS.search(cells[driver[0]][0]):
            values[net] = source(net)
            return values[net]
        name, pin = driver
        master, pins = cells[name]
        expression = functions.get((master, pin))
        if expression is None:
            fail(f"no function for {master}/{pin}")
        inputs = {symbol: evaluate(pins[symbol]) for symbol in set(re.findall(r"[A-Za-z_]\w*", expression))}
        values[net] = eval(expression, {}, inputs) & mask
        return values[net]

    roots = [pins["D"] for name, (master, pins) in cells.items() if "u_ahb.hrdata[" in name.replace("\\", "")]
    if len(roots) != 32:
        fail(f"{len(roots)} hrdata registers found, 32 expected")
    for root in roots:
        evaluate(root)

    # read_addr = take ? haddr[11:2] : phase_addr, take = hsel & htrans[1] & hready
    for register in (f"u_ahb.phase_addr[{bit}]" for bit in range(10)):
        if register not in registers:
            fail(f"no register {register}")
    take = evaluate("hsel") & evaluate("htrans[1]") & evaluate("hready")
    zero = mask
    for bit in range(10):
        address = (take & evaluate(f"haddr[{bit + 2}]")) | (~take & mask & evaluate(registers[f"u_ahb.phase_addr[{bit}]"]))
        zero &= ~address & mask
    print(f"read address 0 in {bin(zero).count('1')} of {PATTERNS} patterns")
    found = 0
    for net, value in sorted(values.items()):
        if value == zero or value == ~zero & mask:
            name, pin = drivers.get(net, ("port", ""))
            polarity = "decode" if value == zero else "complement"
            print(f"{polarity}\t{net}\t{name}/{pin}\t{cells[name][0] if name in cells else ''}")
            found += 1
    if found == 0:
        fail("no net equals the decode of read address 0")


if __name__ == "__main__":
    main()
