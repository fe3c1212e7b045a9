#!/usr/bin/env python3
"""Judge a run of the kit's antenna deck from its marker database and its log.

The run passes only if the log shows the deck's last rule executed, every layer named with
--layers was read with at least one polygon, the marker database parses and holds the deck's
rule categories, and no category holds a marker. Each category is listed with its marker count
in the report. Anything that cannot be read fails the check.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAYER_LINE = re.compile(r": (\w+) has (\d+) polygons$")


def read_log(path, layers, last_rule):
    problems = []
    counts = {}
    seen_last = False
    try:
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = LAYER_LINE.search(line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
                if line.endswith("Executing rule " + last_rule):
                    seen_last = True
    except OSError as error:
        return [f"log not readable: {error}"], counts
    if not seen_last:
        problems.append(f"log does not show the deck's last rule {last_rule} executed")
    for layer in layers:
        if layer not in counts:
            problems.append(f"log gives no polygon count for {layer}")
        elif counts[layer] == 0:
            problems.append(f"{layer} has no polygon: the deck read no such layout")
    return problems, counts


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        return None, None, [f"marker database not readable: {error}"]
    if root.tag != "report-database":
        return None, None, [f"{path} is not a marker database (root {root.tag})"]
    categories = []
    top = root.find("categories")
    if top is None:
        return None, None, ["marker database has no categories section"]
    for category in top.findall("category"):
        name = category.findtext("name")
        if not name:
            return None, None, ["a category has no name"]
        categories.append(name)
    items = root.find("items")
    if items is None:
        return None, None, ["marker database has no items section"]
    markers = {}
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if not name:
            return None, None, ["a marker has no category"]
        markers[name] = markers.get(name, 0) + 1
    return categories, markers, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="marker database written by the deck")
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--layers", nargs="*", default=[], help="layers that must hold polygons")
    parser.add_argument("--rules", nargs="+", required=True, help="rule categories that must be present")
    parser.add_argument("--last-rule", default="Ant.i", help="the rule the deck executes last")
    parser.add_argument("--output", required=True, help="report to write")
    args = parser.parse_args()

    problems, counts = read_log(args.log, args.layers, args.last_rule)
    categories, markers, read_problems = read_markers(args.report)
    problems += read_problems
    lines = [f"antenna deck markers: {args.report}", f"log: {args.log}"]
    for layer in args.layers:
        lines.append(f"layer {layer}: {counts.get(layer, 'no count')} polygons")
    if categories is not None:
        for rule in args.rules:
            if rule not in categories:
                problems.append(f"rule {rule} missing from the marker database")
        for name in markers:
            if name not in categories:
                problems.append(f"markers of an unlisted category {name}")
        total = 0
        for name in categories:
            count = markers.get(name, 0)
            total += count
            lines.append(f"{name:16s} {count}")
            if count:
                problems.append(f"{name}: {count} markers")
        lines.append(f"categories {len(categories)}, markers {total}")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("antenna deck: FAIL" if problems else "antenna deck: PASS")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
