#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter

# INSTANCE GROUPS
GROUPS = [
    ("synthesized", "synthesized cells, swapped scan flops included"),
    ("scan", "scan insertion"),
    ("clock", "clock tree"),
    ("port", "port buffers"),
    ("hold", "hold buffers"),
    ("setup", "repair buffers, setup"),
    ("electrical", "repair buffers, slew, load and fanout"),
    ("remap", "rebuilt logic, setup"),
    ("antenna", "antenna diodes"),
    ("tie", "tie cells"),
    ("spare", "spare cells, their ties included"),
    ("other", "other"),
]
PHYSICAL = [("fill", "fill"), ("decap", "decap"), ("tap", "tap")]

FILL = re.compile(r"^sg13g2_fill_\d+$")
DECAP = re.compile(r"^sg13g2_decap_\d+$")
TAP = re.compile(r"tap", re.IGNORECASE)  # the kit has none, so the row stays at zero
ANTENNA = re.compile(r"^sg13g2_antennanp$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
STANDARD = "sg13g2_"

# Names that the layout flow gives the cells it adds
NAMED = [
    ("scan", re.compile(r"^scan_out_buffer\d+$")),
    ("clock", re.compile(r"^clkbuf_|^clk_\w+_buf$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("setup", re.compile(r"^rebuffer\d+$")),
    ("electrical", re.compile(r"^(load_slew|max_cap|fanout|wire)\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
]
# The repair names each buffer by the step that added it
REPAIR_STEPS = [("fanout", "fanout"), ("load_slew", "slew"), ("max_cap", "load"), ("wire", "wire length")]
THROUGH = re.compile(r"^((load_slew|max_cap|fanout|wire|rebuffer|hold|input|output)\d+)$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
FANOUT_LIMIT = 8
SHOWN = 8
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    sys.exit(f"cell_accounting.py: {message}")


def plain(name):
    """A DEF or Verilog instance name without its escapes."""
    return name.replace("\\", "").strip()


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        return source.read()


# SYNTHESIZED NETLIST
def synthesized(path):
    """{instance: master} of the synthesized netlist."""
    text = read(path)
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path} is not a flat netlist of one module")
    cells = {}
    for match in re.finditer(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master not in VERILOG_WORDS:
            cells[plain(name)] = master
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# LAYOUT
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def layout(path, clock_nets=True):
    """{instance: master} of the placed instances and the instances on clock nets."""
    text = read(path)
    declared, body = section(text, "COMPONENTS", path)
    instances = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        words = entry.split()
        if len(words) < 2:
            fail(f"{path}: unreadable component: {entry.strip()[:80]}")
        if not re.search(r"\+ (PLACED|FIXED|COVER) ", entry):
            fail(f"{path}: {plain(words[0])} is not placed")
        instances[plain(words[0])] = words[1]
    if len(instances) != declared:
        fail(f"{path} declares {declared} components and lists {len(instances)}")

    declared, body = section(text, "NETS", path)
    entries = re.split(r"^\s*- ", body, flags=re.M)[1:]
    if len(entries) != declared:
        fail(f"{path} declares {declared} nets and lists {len(entries)}")
    on_clock = set()
    for entry in entries:
        head = entry.split("+ ROUTED")[0]
        if "+ USE CLOCK" in head:
            on_clock.update(plain(name) for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                            if name != "PIN")
    if clock_nets and not on_clock:
        fail(f"{path} marks no net as a clock net")
    return instances, on_clock


def connections(path, masters):
    """Driver and loads of every net: {net: (driver, [loads])}, a driver as (instance, pin).

    A macro's pin drives a net that has no other driver."""
    text = read(path)
    _, body = section(text, "NETS", path)
    nets = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = plain(entry.split()[0])
        pins = [(plain(inst), pin) for inst, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0].split(" + ")[0])]
        driver = None
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                driver = driver or ("PIN", pin)
            elif pin in OUTPUTS or re.match(r"^[AB]_DOUT\[", pin):
                driver = (inst, pin)
            else:
                loads.append((inst, pin))
        if driver is None:
            macro_pins = [(inst, pin) for inst, pin in loads if not masters.get(inst, STANDARD).startswith(STANDARD)]
            if len(macro_pins) == 1:
                driver = macro_pins[0]
                loads.remove(driver)
        nets[name] = (driver, loads)
    return nets


def least_tree(loads):
    """Buffers that the fanout limit asks for at the least, in a tree of full groups."""
    count = 0
    while loads > FANOUT_LIMIT:
        loads = math.ceil(loads / FANOUT_LIMIT)
        count += loads
    return count


def repair_split(placed_path, final_path, instances):
    """Repair buffers by step, and those that the fanout limit asks for against the rest.

    Each repair buffer is traced back through other added buffers to the driver that the
    placed netlist has, and the least tree for that driver's loads in the placed netlist is
    counted as fanout repair; what its tree holds beyond that is slew and load repair."""
    steps = Counter()
    for name in instances:
        for prefix, _ in REPAIR_STEPS:
            if re.match(rf"^{prefix}\d+$", name):
                steps[prefix] += 1
    placed_instances, _ = layout(placed_path, clock_nets=False)
    placed = connections(placed_path, placed_instances)
    final = connections(final_path, instances)
    placed_loads = {}
    for net, (driver, loads) in placed.items():
        if driver:
            placed_loads["/".join(driver) if driver[0] != "PIN" else driver[1]] = len(loads)
    driven_by = {}
    for net, (driver, loads) in final.items():
        for inst, pin in loads:
            if THROUGH.match(inst) and pin == "A":
                driven_by[inst] = driver
    trees = Counter()
    for name in instances:
        if not any(re.match(rf"^{prefix}\d+$", name) for prefix, _ in REPAIR_STEPS):
            continue
        inst, hops = name, 0
        while THROUGH.match(inst) and hops < 100:
            driver = driven_by.get(inst)
            if driver is None:
                fail(f"{final_path}: no driver found ahead of {inst}")
            inst = driver[0]
            hops += 1
        trees[driver[1] if driver[0] == "PIN" else "/".join(driver)] += 1
    least = 0
    beyond = Counter()
    for root, count in trees.items():
        if root not in placed_loads:
            # logic rebuilt after placement has no net in the placed netlist
            beyond[root] += count
            continue
        need = min(count, least_tree(placed_loads[root]))
        least += need
        if count > need:
            beyond[root] += count - need
    return steps, least, beyond, placed_loads


# Spare cells go by their name, and antenna and tie cells by their master, whichever step made
# them. Every other instance falls in the first group that claims it.
def group_of(name, master, synth, on_clock):
    if name.startswith("spare_"):
        return "spare"
    if ANTENNA.match(master):
        return "antenna"
    if TIE.match(master):
        return "tie"
    if name in synth:
        return "synthesized"
    for group, pattern in NAMED:
        if pattern.search(name):
            return group
    if BUFFER.match(master) and name in on_clock:
        return "clock"
    return "other"


def account(level, synth_path, def_path):
    synth = synthesized(synth_path)
    instances, on_clock = layout(def_path)
    counts = Counter()
    others = []
    delay_ports = 0
    for name, master in sorted(instances.items()):
        if FILL.match(master):
            counts["fill"] += 1
        elif DECAP.match(master):
            counts["decap"] += 1
        elif TAP.search(master):
            counts["tap"] += 1
        elif not master.startswith(STANDARD):
            counts["macros"] += 1
        else:
            group = group_of(name, master, synth, on_clock)
            counts[group] += 1
            if group == "other":
                others.append(f"{name} ({master})")
            if group == "port" and "dlygate" in master:
                delay_ports += 1
    if not counts["synthesized"]:
        fail(f"no instance of the {level} layout is named as in its synthesized netlist")
    counts["placed"] = sum(counts[group] for group, _ in GROUPS)
    counts["synth_cells"] = sum(1 for master in synth.values() if master.startswith(STANDARD))
    counts["delay_ports"] = delay_ports
    return counts, others


# TABLES
def list_table(title, heads, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def paths(pairs, option):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if not path:
            fail(f"{option} {pair} is not LEVEL=PATH")
        found[level] = path
    return found


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True, help="LEVEL=COPIES for each level of the design")
    parser.add_argument("--estimate", type=int, required=True, help="placed instances of the whole design")
    parser.add_argument("--run", nargs="+", default=["build=build"],
                        help="LABEL=BUILD for each run, in the order of the columns")
    parser.add_argument("--def", dest="layouts", nargs="*", default=[],
                        help="LABEL:LEVEL=DEF in place of the run's final layout")
    parser.add_argument("--synth", nargs="*", default=[], help="LABEL:LEVEL=NETLIST in place of the run's")
    parser.add_argument("--split", action="store_true",
                        help="split the repair buffers, reading each run's placed netlist before repair")
    parser.add_argument("--report")
    args = parser.parse_args()

    runs = [(label, build) for label, build in (entry.partition("=")[::2] for entry in args.run)]
    if any(not label or not build for label, build in runs):
        fail("a run is not LABEL=BUILD")
    labels = [label for label, _ in runs]
    layouts = paths(args.layouts, "--def")
    netlists = paths(args.synth, "--synth")
    levels = []
    for entry in args.level:
        level, _, copies = entry.partition("=")
        if not copies.isdigit() or int(copies) < 1:
            fail(f"level {entry} is not LEVEL=COPIES")
        levels.append((level, int(copies)))

    lines = []
    wholes = {label: 0 for label in labels}
    summary = []
    for level, copies in levels:
        counts = {}
        notes = []
        splits = {}
        for label, build in runs:
            final_def = layouts.pop(f"{label}:{level}", os.path.join(build, level, "final", f"{level}.def"))
            synth = netlists.pop(f"{label}:{level}", os.path.join(build, level, "synth", f"{level}.v"))
            counts[label], others = account(level, synth, final_def)
            if counts[label]["delay_ports"]:
                notes.append(f"{label}: {number(counts[label]['delay_ports'])} of the port buffers are delay cells.")
            if others:
                more = " and more" if len(others) > SHOWN else ""
                notes.append(f"{label}: not classified: {', '.join(others[:SHOWN])}{more}.")
            if args.split:
                placed_def = os.path.join(build, level, "gplace", f"{level}.def")
                instances, _ = layout(final_def)
                splits[label] = repair_split(placed_def, final_def, instances)
            wholes[label] += copies * counts[label]["placed"]
        rows = [[text] + [number(counts[label][group]) for label in labels] for group, text in GROUPS]
        rows.append(["**placed cells** (without fill, decap, tap and macros)"] +
                    [f"**{number(counts[label]['placed'])}**" for label in labels])
        rows.append(["macros"] + [number(counts[label]["macros"]) for label in labels])
        rows += [[text] + [number(counts[label][group]) for label in labels] for group, text in PHYSICAL]
        widths = [70 - 10 * (len(labels) - 1)] + [30 // len(labels) + 10 * (len(labels) > 1)] * len(labels)
        lines += list_table(level, ["group"] + labels, rows, widths)
        lines += [note for note in notes for note in (note, "")]
        if args.split:
            rows = [[f"added by the {text} step"] + [number(splits[label][0][prefix]) for label in labels]
                    for prefix, text in REPAIR_STEPS]
            rows.append(["**repair buffers, slew, load and fanout**"] +
                        [f"**{number(sum(splits[label][0].values()))}**" for label in labels])
            rows.append(["of these, the least trees that the fanout limit of 8 asks for"] +
                        [number(splits[label][1]) for label in labels])
            rows.append(["of these, beyond the least trees"] +
                        [number(sum(splits[label][0].values()) - splits[label][1]) for label in labels])
            lines += list_table(f"{level}: repair buffers", ["group"] + labels, rows, widths)
            for label in labels:
                steps, least, beyond, placed_loads = splits[label]
                few = sum(count for root, count in beyond.items()
                          if root in placed_loads and placed_loads[root] <= FANOUT_LIMIT)
                rebuilt = sum(count for root, count in beyond.items() if root not in placed_loads)
                top = ", ".join(f"{root} ({number(count)} beyond, {number(placed_loads[root])} loads)"
                                for root, count in beyond.most_common(4) if root in placed_loads)
                lines += [f"{label}: beyond the least trees, {number(few)} buffers serve nets of at most "
                          f"{FANOUT_LIMIT} loads and {number(rebuilt)} serve logic rebuilt after placement. "
                          f"The largest shares: {top}.", ""]
        for label in labels:
            summary.append([level, label, str(copies), number(counts[label]["synth_cells"]),
                            number(counts[label]["placed"]), number(copies * counts[label]["placed"])])

    if layouts or netlists:
        fail(f"no run and level {' '.join(sorted(set(layouts) | set(netlists)))}")
    lines += list_table("levels", ["level", "run", "copies", "synthesized cells", "placed cells", "placed, all copies"],
                        summary, [24, 10, 10, 18, 18, 20])
    rows = [["placed cells"] + [number(wholes[label]) for label in labels],
            ["specification estimate"] + [number(args.estimate)] * len(labels),
            ["difference"] + [f"{wholes[label] - args.estimate:+,} "
                              f"({100 * (wholes[label] - args.estimate) / args.estimate:+.1f}%)" for label in labels]]
    lines += list_table("whole design", ["figure"] + labels, rows, widths)

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
