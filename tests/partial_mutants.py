#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOSING = re.compile(r"errors in |stopped after ")
INSIDE = re.compile(r"inside the RTL \(| never ")


def failures(logs):
    pins = inside = 0
    for log in logs:
        lines = [line for line in log.read_text(errors="replace").splitlines()
                 if "BENCH FAIL" in line and not CLOSING.search(line)]
        pins += any(not INSIDE.search(line) for line in lines)
        inside += any(INSIDE.search(line) for line in lines)
    return pins, inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True, help="the patched sources")
    parser.add_argument("--design", required=True, help="design file with the runs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("names", nargs="*", help="faults to run (default: all)")
    args = parser.parse_args()

    faults = [line.split("@@") for line in args.faults.read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    if not faults or any(len(fault) != 5 for fault in faults):
        print(f"hand mutants: {args.faults} has no fault or a line without five fields")
        return 1
    good = True
    for name, file, text, replacement, where in faults:
        if args.names and name not in args.names:
            continue
        folder = args.out / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(args.source, folder / "src", ignore=shutil.ignore_patterns("__pycache__"))
        path = folder / "src" / "rtl" / file
        source = path.read_text()
        if source.count(text) != 1:
            print(f"{name}: the text is in {file} {source.count(text)} times, not once")
            good = False
            continue
        path.write_text(source.replace(text, replacement))
        subprocess.run(["make", "-s", "-f", "tests/partial_flags.mk", "eco2-rtl-checks",
                        f"ECO2_SOURCE={folder / 'src'}", f"ECO2_CHECKS_DIR={folder / 'checks'}",
                        f"ECO2_DESIGN={args.design}", f"ECO2_THREADS={args.threads}"],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        logs = sorted((folder / "checks" / "rtl_checks").glob("*.log"))
        logs = [log for log in logs if log.name != "build.log"]
        if not logs:
            print(f"{name}: no run logs (build failed?)")
            good = False
            continue
        pins, inside = failures(logs)
        seen = "pins" if pins else "inside" if inside else "none"
        ok = seen == where
        good &= ok
        print(f"{name:20} runs failing at the pins {pins:2}, inside the RTL {inside:2}  "
              f"{'as expected' if ok else f'expected {where}'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
