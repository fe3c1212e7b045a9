#!/usr/bin/env python3
"""Write a flat gate-level netlist of one module as Tcl lists for an ECO stage to splice."""

import argparse
import re
import sys


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one expected")
    name, _, body = modules[0]

    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        low, high = 0, 0
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
        for port in names.split(","):
            port = plain(port)
            if width:
                for bit in range(min(low, high), max(low, high) + 1):
                    ports.append((direction, f"{port}[{bit}]"))
            else:
                ports.append((direction, port))

    cells = []
    statements = body.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire|assign)\b", statement):
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not spliced: {statement}")
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        master, instance, connections = match.groups()
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            net = plain(net)
            if not net:
                raise ValueError(f"{path}: {plain(instance)}.{pin} is unconnected")
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                raise ValueError(f"{path}: {plain(instance)}.{pin} is tied to {net}; tie cells are not spliced")
            pins.append((pin, net))
        cells.append((master, plain(instance), pins))
    return name, ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        name, ports, cells = parse(args.netlist)
    except ValueError as error:
        sys.exit(f"eco_netlist: {error}")
    if not cells:
        sys.exit(f"eco_netlist: {args.netlist} has no cells")

    lines = [f"# Written by scripts/eco_netlist.py from {args.netlist}", f"set eco_module {tcl_word(name)}", "set eco_ports {"]
    for direction, port in ports:
        lines.append(f"  {{{direction} {tcl_word(port)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for master, instance, pins in cells:
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
        lines.append(f"  {{{tcl_word(instance)} {master} {{{connections}}}}}")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_netlist: {name}, {len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    main()
