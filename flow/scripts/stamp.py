import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--values", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    for value in args.values:
        digest.update(value.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    # The stamp is rewritten only when the hash changes, so make sees the content, not the dates.
    if os.path.exists(args.stamp) and open(args.stamp).read() == line:
        return
    with open(args.stamp, "w") as out:
        out.write(line)


if __name__ == "__main__":
    main()
