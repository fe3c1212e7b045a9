import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_masks.py")
ALLOW = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]

# CASES
# Each ECO GDS is held against base.gds. expect is the message that the check must fail with
# (None: it must pass), and show what its report must hold.
CASES = [
    {"name": "same", "eco": "base.gds", "expect": None, "show": r"LAYERS THAT DIFFER\nnone\n"},
    {"name": "metal2_via2", "expect": None,
     "show": r"\nMetal2 10/0 +yes .*\nVia2 29/0 +yes .*\n\nLAYERS EQUAL\n(?!.*(Metal2 10/0|Via2 29/0)[,\n])"},
    {"name": "new_via", "expect": None,
     "show": r"renamed by the merge: VIA_Via1_s is VIA_Via1_s\$1 in eco\n(.|\n)*\nMetal1 8/0 +yes .*\nMetal2 10/0 +yes "
             r".*\nVia1 19/0 +yes "},
    {"name": "shared_via", "expect": None,
     "show": r"3 equal, 0 equal under a merge's new name(.|\n)*\nMetal1 8/0 +yes .*\nMetal2 10/0 +yes .*\nVia1 19/0 +yes "},
    {"name": "metal5_added", "expect": r"Metal5 67/0 differs in the top cell, 20\.000 um2 of XOR in \(5\.000 30\.000\)"},
    {"name": "topmetal1_moved", "expect": r"TopMetal1 126/0 differs in the top cell, 236\.760 um2 of XOR in \(39\.000 0\.000\)"},
    {"name": "instance_moved", "expect": r"instance of case_cell at r0 15280,10000 is only in eco"},
    {"name": "child_shape", "expect": r"cell case_cell differs: Metal1 8/0 1 shapes only in base, 1 only in eco"},
    {"name": "contact_via", "expect": r"(Activ 1/0|Cont 6/0) differs in the top cell"},
    {"name": "unreadable", "expect": r"cannot read \S+unreadable\.gds"},
    {"name": "missing", "eco": "missing.gds", "expect": r"\S+missing\.gds is missing"},
]


def main():
    parser = argparse.ArgumentParser(description="Runs the mask check on its GDS cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = []
    for case in CASES:
        report = os.path.join(args.out, case["name"] + ".rpt")
        result = subprocess.run([sys.executable, CHECK, "--base", os.path.join(HERE, "base.gds"),
                                 "--eco", os.path.join(HERE, case.get("eco", case["name"] + ".gds")), "--top", "case_top",
                                 "--allow", *ALLOW, "--report", report],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = result.stdout
        written = open(report).read() if os.path.isfile(report) else ""
        if case["expect"] is None:
            good = (result.returncode == 0 and "mask check: PASS" in output
                    and re.search(case["show"], written) is not None)
            verdict = "passes" if good else "should pass"
        else:
            found = re.search(case["expect"], output)
            good = result.returncode == 1 and found is not None and "mask check: FAIL" in output
            verdict = f"fails with '{found.group(0)}'" if good else f"should fail with /{case['expect']}/"
        print(f"{case['name']:16s} {verdict}")
        if not good:
            print("  " + "\n  ".join((output + written).strip().splitlines()[-20:]))
        results.append(good)

    print(f"mask check self-test: {sum(results)} of {len(results)} cases as expected")
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
