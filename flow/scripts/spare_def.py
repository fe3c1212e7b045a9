import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--keep", nargs="+", default=["spare_*"], help="instance name patterns kept beside the macros")
    parser.add_argument("--macros", nargs="+", required=True, help="masters drawn as macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    try:
        head = text[:text.index("\nCOMPONENTS")]
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        pins = text[text.index("\nPINS"):text.index("END PINS") + len("END PINS")]
    except ValueError:
        sys.exit(f"spare_def.py: {args.def_file} has no COMPONENTS or PINS section")

    # Header lines up to the components, without rows, tracks and vias
    header = [line for line in head.splitlines()
              if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID ", "VIAS", "    - via", "END VIAS"))]
    patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.keep]
    kept = []
    spares = 0
    for entry in body.split(";")[:-1]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master in args.macros or any(pattern.match(name) for pattern in patterns):
            kept.append(entry.strip() + " ;")
            spares += master not in args.macros
    if not spares:
        sys.exit(f"spare_def.py: no instance of {' '.join(args.keep)} in {args.def_file}")
    with open(args.output, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS\n")
        out.write(pins.lstrip("\n") + "\nEND DESIGN\n")
    print(f"spare_def.py: {spares} spare cells and {len(kept) - spares} macros kept")


if __name__ == "__main__":
    main()
