#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

# Record types whose data holds two dates (modification and last access), six 2-byte words each.
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
         0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME"}


def records(path):
    """Yields (offset, record type, data) of each record of a GDSII stream."""
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit the file")
        kind = data[offset + 2]
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x04:
            break


def date_words(data):
    return [int.from_bytes(data[index:index + 2], "big") for index in range(0, 24, 2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--bytes", action="store_true", help="the dates must match too, so the files are the same byte for byte")
    arguments = parser.parse_args()

    for path in (arguments.first, arguments.second):
        print(f"{path}: {Path(path).stat().st_size} bytes, SHA-256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()}")
    try:
        first = list(records(arguments.first))
        second = list(records(arguments.second))
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 2

    dated = {name: 0 for name in DATED.values()}
    dates_differ = {name: 0 for name in DATED.values()}
    shown = set()
    for (offset, kind, data), (_, other_kind, other_data) in zip(first, second):
        if kind in DATED and other_kind == kind and len(data) == len(other_data) == 24:
            name = DATED[kind]
            dated[name] += 1
            if data != other_data:
                dates_differ[name] += 1
                if name not in shown:
                    print(f"first {name} dates: {date_words(data)} against {date_words(other_data)}")
                    shown.add(name)
            continue
        if kind != other_kind or data != other_data:
            print(f"GDS COMPARE FAIL: record {NAMES.get(kind, hex(kind))} at byte {offset} of {arguments.first} "
                  f"differs from record {NAMES.get(other_kind, hex(other_kind))} of {arguments.second}")
            return 1
    if len(first) != len(second):
        print(f"GDS COMPARE FAIL: {len(first)} records against {len(second)}")
        return 1

    counts = ", ".join(f"{dates_differ[name]} of {dated[name]} {name}" for name in DATED.values())
    if not any(dates_differ.values()):
        print(f"GDS COMPARE PASS: identical byte for byte, {len(first)} records")
        return 0
    if arguments.bytes:
        print(f"GDS COMPARE FAIL: {len(first)} records identical but for the dates, which differ in {counts}")
        return 1
    print(f"GDS COMPARE PASS: {len(first)} records identical with the dates set aside; the dates differ in {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
