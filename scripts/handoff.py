#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

MANIFEST = "manifest.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_items(items):
    found = []
    for item in items:
        parts = item.split(":")
        if len(parts) != 3 or not all(parts):
            sys.exit(f"handoff.py: an item is TARGET:SOURCE:NAME, not {item}")
        found.append(tuple(parts))
    names = [name for _, _, name in found]
    if len(set(names)) != len(names):
        sys.exit("handoff.py: two items have the same name")
    return found


def signed_inputs(reports):
    inputs = {}
    runs = []
    for path in reports:
        if not os.path.isfile(path):
            sys.exit(f"handoff.py: {path} is missing; run make signoff first")
        report = json.load(open(path))
        if "inputs" not in report or "verdict" not in report:
            sys.exit(f"handoff.py: {path} holds no inputs or verdict")
        runs.append((path, report["verdict"], sha256(path)))
        for source, digest in report["inputs"].items():
            inputs.setdefault(os.path.normpath(source), set()).add(digest)
    return inputs, runs


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        sys.exit(f"handoff.py: git rev-parse HEAD failed: {head.stderr.strip()}")
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode
    return head.stdout.strip() + ("-dirty" if dirty else "")


# COLLECT
# Every source must exist, and one that sign-off runs read must be the file that each of them
# judged.
def collect(args):
    items = read_items(args.item)
    inputs, _ = signed_inputs(args.signoff)
    faults = []
    for target, source, name in items:
        if not os.path.isfile(source):
            faults.append(f"{source} is missing (make {target})")
        elif os.path.normpath(source) in inputs and inputs[os.path.normpath(source)] != {sha256(source)}:
            faults.append(f"{source} changed since the sign-off run that read it")
    for source in args.read or []:
        if os.path.normpath(source) not in inputs:
            faults.append(f"{source} was read by no sign-off run")
        elif not os.path.isfile(source) or inputs[os.path.normpath(source)] != {sha256(source)}:
            faults.append(f"{source} changed since the sign-off run that read it")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"handoff.py: {len(faults)} sources can't be handed off")

    # An earlier hand-off of this level is removed, and nothing else may stand in its folder
    level = os.path.basename(os.path.normpath(args.dir))
    os.makedirs(args.dir, exist_ok=True)
    for name in sorted(os.listdir(args.dir)):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or not (name == MANIFEST or name.startswith(level)):
            sys.exit(f"handoff.py: {path} is not part of a hand-off of {level}; remove it by hand")
        os.remove(path)
    for _, source, name in items:
        shutil.copyfile(source, os.path.join(args.dir, name))
    print(f"handoff.py: {len(items)} files in {args.dir}")


# MANIFEST
def manifest(args):
    items = read_items(args.item)
    _, runs = signed_inputs(args.signoff)
    revision = commit()
    rows = []
    for target, source, name in items:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff.py: {path} is missing; collect first")
        rows.append("\t".join([name, target, revision, sha256(path), source]))
    with open(os.path.join(args.dir, MANIFEST), "w") as out:
        for path, verdict, digest in runs:
            out.write(f"# sign-off run {os.path.dirname(path)}: {verdict}, report.json sha256 {digest}\n")
        out.write("\t".join(["file", "target", "commit", "sha256", "source"]) + "\n")
        out.write("\n".join(rows) + "\n")
    print(f"handoff.py: manifest of {len(rows)} files at commit {revision}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["collect", "manifest"])
    parser.add_argument("--dir", required=True, help="the level's hand-off folder")
    parser.add_argument("--item", nargs="+", required=True, metavar="TARGET:SOURCE:NAME")
    parser.add_argument("--signoff", nargs="+", required=True, help="report.json of each sign-off run")
    parser.add_argument("--read", nargs="+", help="files that the views were made from, which a sign-off run must have read")
    args = parser.parse_args()
    collect(args) if args.step == "collect" else manifest(args)


if __name__ == "__main__":
    main()
