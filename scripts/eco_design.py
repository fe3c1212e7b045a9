#!/usr/bin/env python3
import argparse
import json
import os
import sys

# The patched copy holds the design's and bench's files under the same relative paths.
PATHS = (("files",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))


def fail(message):
    sys.exit(f"eco_design.py: {message}")


def patched(design, source, plusargs):
    for keys in PATHS:
        table = design
        for key in keys[:-1]:
            table = table[key]
        table[keys[-1]] = [os.path.join(source, path) for path in table[keys[-1]]]
    design["model"] = os.path.join(source, design["model"])

    runs = design["bench"]["plusargs"]
    for args in plusargs:
        if args in runs:
            fail(f"the run '{args}' is already in the design file")
        runs.append(args)
    # The bench runs from the project's root and reads its cases from +cases
    cases = os.path.join(source, "tests", "cases")
    design["bench"]["plusargs"] = [f"{args} +cases={cases}" for args in runs]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the released design file")
    parser.add_argument("--source", required=True, help="the patched copy of the sources")
    parser.add_argument("--plusargs", required=True, help="the bench runs that the patch adds, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    args = parser.parse_args()

    for path in (args.design, args.plusargs):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    runs = [line.strip() for line in open(args.plusargs) if line.strip()]
    if not runs:
        fail(f"{args.plusargs} names no run")
    text = patched(json.load(open(args.design)), args.source, runs)
    if not args.check:
        with open(args.output, "w") as output:
            output.write(text)
        print(f"eco_design.py: wrote {args.output}")
        return
    if not os.path.isfile(args.output) or open(args.output).read() != text:
        fail(f"{args.output} is not what {args.design} and {args.plusargs} give; run make grade-designs")
    print(f"eco_design.py: {args.output} is current")


if __name__ == "__main__":
    main()
