import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head_end = text.index(";", text.index("module"))
    head = text[:head_end]
    port = re.escape(args.port)
    new_head, found = re.subn(rf",\s*\\?{port}\b\s*(?=[,)])|\(\s*\\?{port}\b\s*,", lambda m: "(" if m.group(0).startswith("(") else "", head)
    if found != 1:
        sys.exit(f"remove_port.py: {args.port} is not in the port list of {args.netlist}")
    body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", r"\1wire\2 " + args.port + ";", text[head_end:],
                             flags=re.M)
    if declared != 1:
        sys.exit(f"remove_port.py: no output declaration of {args.port}")
    open(args.output, "w").write(new_head + body)


if __name__ == "__main__":
    main()
