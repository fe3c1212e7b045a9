#!/usr/bin/env python3
"""Compare rebuilt files with the SHA-256 sums of a release."""

import argparse
import hashlib
import os
import struct
import sys

# GDSII records that carry a date: BGNLIB and BGNSTR, each with two times of six 16-bit fields
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(data):
    return hashlib.sha256(data).hexdigest()


def gds_dates(data):
    """Offsets of every date field and the dates found, by record."""
    offset = 0
    fields = []
    dates = set()
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {offset}")
        if record in DATE_RECORDS:
            if length != 28:
                raise ValueError(f"{DATE_RECORDS[record]} of length {length} at byte {offset}")
            fields.append((offset + 4, offset + 28))
            dates.add(struct.unpack(">12H", data[offset + 4:offset + 28]))
        offset += length
    return fields, dates


def without_dates(data, fields):
    blank = bytearray(data)
    for start, end in fields:
        blank[start:end] = bytes(end - start)
    return bytes(blank)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True, help="lines of 'SHA256  PATH'")
    parser.add_argument("--gds-dates", nargs="*", default=[],
                        help="GDS files whose date records are read, and which may differ only in them")
    args = parser.parse_args()

    failed = 0
    listed = 0
    for number, line in enumerate(open(args.sums), 1):
        line = line.strip()
        if not line:
            continue
        parts = line.split(None, 1)
        if len(parts) != 2 or len(parts[0]) != 64:
            sys.exit(f"check_rebuild: {args.sums}:{number} can't be read: {line}")
        expected, path = parts
        listed += 1
        if not os.path.isfile(path):
            print(f"FAIL  {path}: missing")
            failed += 1
            continue
        data = open(path, "rb").read()
        actual = digest(data)
        note = ""
        if path in args.gds_dates:
            try:
                fields, dates = gds_dates(data)
            except ValueError as error:
                print(f"FAIL  {path}: not read as GDSII ({error})")
                failed += 1
                continue
            zero = all(not any(date) for date in dates)
            note = f", {len(fields)} date records, {'all zero' if zero else 'dated'}"
            if actual != expected and digest(without_dates(data, fields)) == expected:
                print(f"PASS  {path}: equal to the release once its date records are zeroed{note}")
                continue
        if actual == expected:
            print(f"PASS  {path}: sha256 {actual[:16]} as released{note}")
        else:
            print(f"FAIL  {path}: sha256 {actual[:16]}, released {expected[:16]}{note}")
            failed += 1

    if listed == 0:
        sys.exit(f"check_rebuild: {args.sums} lists no file")
    print(f"rebuild: {listed - failed} of {listed} files as released")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
