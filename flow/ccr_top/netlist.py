import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
RANGE = re.compile(r"^(\S+)\[(\d+):(\d+)\]$")


def read_module(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"netlist.py: {path} has no module {top}")
    return module.group(1)


def top_ports(body):
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        else:
            bits = [name]
        ports[name] = (direction, bits)
    return ports


def expand(item):
    item = item.strip().lstrip("\\").strip()
    match = RANGE.match(item)
    if not match:
        return [item]
    name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def instances(body, master):
    found = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell != master:
            continue
        pins = {}
        for pin, value in CONNECTION.findall(connections + ","):
            items = value.strip().strip("{}").split(",")
            pins[pin] = [net for item in items if item.strip() for net in expand(item)]
        found[name.lstrip("\\").strip()] = pins
    return found


def pin_nets(pins, pin, width):
    """Nets on each bit of an instance pin, least significant bit first."""
    nets = pins.get(pin)
    if nets is None:
        return []
    if len(nets) != width:
        sys.exit(f"netlist.py: pin {pin} has {len(nets)} nets for {width} bits")
    if width == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{i}]", net) for i, net in enumerate(reversed(nets))]
