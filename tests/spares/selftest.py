import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")

# SPARE CHECK CASES
# Each case adds clusters to spare_case.def on spare_case_map.txt, with its faults, and names
# the message that the check must fail with (None: the check must pass).
SPARE_CASES = [
    {"name": "good", "expect": None},
    {"name": "missing_gate", "add": ["--fault", "missing-gate"],
     "expect": r"cluster c00 lacks nor1 \(sg13g2_nor2_1\)"},
    {"name": "foreign_tie", "add": ["--fault", "foreign-tie"],
     "expect": r"spare_c01_nand0/A is tied by spare_c00_tie\d+ of cluster c00"},
    {"name": "output_on_net", "add": ["--fault", "output-on-net"],
     "expect": r"spare_c00_buf/X drives net q_reg_s5 with \d+ other pins"},
    {"name": "far_register", "add": ["--drop-region", "north"],
     "expect": r"region north: \d+ registers beyond its reach of 500 um, the worst reg_n4 at"},
    {"name": "parent_far", "map": lambda text: re.sub(r"(?m)^parent_reach .*$", "parent_reach 100", text),
     "expect": r"cluster c01: the nearest parent net of gclk is clk_root_y at [\d.]+ um, beyond 100 um"},
    {"name": "clock_cell", "clock": "sg13g2_inv_4",
     "expect": r"no register clock is driven by the clock cell sg13g2_inv_4; most often by sg13g2_inv_2"},
    {"name": "map_line", "add": ["--fault", "map-line"], "expect": r"cannot read 'cluster 1 1'"},
    {"name": "no_map", "map": None, "expect": r"spare map \S+ is missing"},
]

# USED SPARES
# A gate and a flop of c00 wired into the design, as a metal-only change would. base names the
# case whose DEF stands for the released layout.
USED = ["--use", "spare_c00_nor0", "--use", "spare_c00_flop0"]
SPARE_CASES += [
    {"name": "used", "add": USED, "named_file": ["spare_c00_nor0", "spare_c00_flop0"], "base": "good", "expect": None,
     "show": r"used spares: 2, 2 of them among the 2 that the change names\n"
             r"  spare_c00_flop0 sg13g2_sdfrbpq_1 CLK=clk_leaf_sw_y D=q_reg_s1 Q=eco_spare_c00_flop0 RESET_B=rst_n "
             r"SCD=spare_c00_tie3 SCE=spare_c00_tie3\n"
             r"  spare_c00_nor0 sg13g2_nor2_1 A=q_reg_s1 B=spare_c00_tie0 Y=eco_spare_c00_nor0\n"},
    {"name": "used_unnamed", "add": USED, "named": ["spare_c00_nor0"],
     "expect": r"spare_c00_flop0 is used \(CLK=clk_leaf_sw_y [^)]*\), but the change does not name it"},
    {"name": "named_unused", "add": USED[:2], "named": ["spare_c00_nor0", "spare_c01_inv0"],
     "expect": r"spare_c01_inv0 is named as used, but its pins are wired as released"},
    {"name": "used_moved", "add": USED[:2] + ["--move", "spare_c00_nor0", "4.8", "0"], "named": ["spare_c00_nor0"],
     "base": "good", "expect": r"used spare spare_c00_nor0 is at \([\d.]+, [\d.]+\) N, released at \([\d.]+, [\d.]+\) N"},
    {"name": "used_resized", "add": USED[:2] + ["--resize", "spare_c00_nor0", "sg13g2_nor2_2"], "named": ["spare_c00_nor0"],
     "base": "good", "expect": r"used spare spare_c00_nor0 is a sg13g2_nor2_2, released as a sg13g2_nor2_1"},
]

# SCAN EXEMPTION CASES
SCAN_CASES = [
    {"name": "scan_tied", "expect": None, "show": r"spare flops, tied, on no chain: 5 \(spare_scan 1, u_quad0 2, u_quad1 2\)"},
    {"name": "scan_untied", "expect": r"not on a chain: spare_c00_flop0 \(a spare flop, but CLK not on a tie net\)"},
    {"name": "scan_stray", "expect": r"not on a chain: u_quad0/r_loose\n"},
]


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def judge(case, code, output, passed):
    if case["expect"] is None:
        good = code == 0 and passed in output and re.search(case.get("show", ""), output)
        verdict = "passes" if good else "should pass"
    else:
        found = re.search(case["expect"], output)
        good = code != 0 and found
        verdict = f"fails with '{found.group(0).strip()}'" if good else f"should fail with /{case['expect']}/"
    print(f"{case['name']:14s} {verdict}")
    if not good:
        print("  " + "\n  ".join(output.strip().splitlines()[-15:]))
    return bool(good)


def spares(args):
    results = []
    for case in SPARE_CASES:
        base = os.path.join(args.out, case["name"])
        clock = case.get("clock", "sg13g2_inv_2")
        code, output = run([sys.executable, os.path.join(HERE, "add_spares.py"), "--def", os.path.join(HERE, "spare_case.def"),
                            "--lef", *args.lef, "--map", os.path.join(HERE, "spare_case_map.txt"), "--clock-cell", clock,
                            "--out-def", base + ".def", "--out-map", base + "_map.txt", *case.get("add", [])])
        if code != 0:
            print(f"{case['name']:14s} the generator failed\n{output}")
            results.append(False)
            continue
        map_file = base + "_map.txt"
        if "map" in case:
            text = open(map_file).read()
            os.remove(map_file)
            if case["map"] is not None:
                with open(map_file, "w") as out:
                    out.write(case["map"](text))
        options = []
        if "named" in case:
            options += ["--expect-used", *case["named"]]
        if "named_file" in case:
            with open(base + "_used.txt", "w") as out:
                out.write("\n".join(case["named_file"]) + "\n")
            options += ["--expect-used-file", base + "_used.txt"]
        if "base" in case:
            options += ["--base", os.path.join(args.out, case["base"] + ".def")]
        code, output = run([sys.executable, os.path.join(SCRIPTS, "check_spares.py"), "--def", base + ".def",
                            "--lef", *args.lef, "--map", map_file, "--clock-cell", clock, "--domains", "gclk",
                            "--report", base + ".rpt", *options])
        results.append(judge(case, code, output, "spare check: PASS"))
    return results


def scan(args):
    results = []
    for case in SCAN_CASES:
        base = os.path.join(args.out, case["name"])
        code, output = run([sys.executable, os.path.join(SCRIPTS, "scan_chains.py"), "--netlist",
                            os.path.join(HERE, case["name"] + ".v"), "--top", "spare_scan", "--table", base + ".hex",
                            "--report", base + ".rpt"])
        results.append(judge(case, code, output + "\n", "2 chains, 4 scan flops on them"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Runs the spare check or the scan exemption on their test cases")
    parser.add_argument("check", choices=["spares", "scan"])
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.check == "spares" and not args.lef:
        sys.exit("selftest.py: the spare cases need the cell and SRAM LEFs")
    results = spares(args) if args.check == "spares" else scan(args)
    print(f"{args.check} self-test: {sum(results)} of {len(results)} cases as expected")
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
