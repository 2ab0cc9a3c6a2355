#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLACK_TOLERANCE_PS = 0.5    # rounding of the written values, which keep four decimals

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Endpoint\s|\s*Required\s|\s*Delay\s|-+$|$)")

# Commands that would reach outside the file, and words that leave a value to the session.
OUTSIDE = re.compile(r"(^|[\s\[;{])(source|read_sdc|open|exec|glob|load|package|file|cd|set)\s")
ABSOLUTE = re.compile(r"(^|[\s\"'{\[])(/|~|\.\./)[\w.]")
VARIABLE = re.compile(r"\$[A-Za-z_:{]")
BRACED = re.compile(r"\{[^{}]*\}")


def read_endpoints(path):
    """Returns {(check, group, endpoint): slack} of a per-endpoint report; raises on any line it can't place."""
    endpoints = {}
    check = group = None
    for line in Path(path).read_text().splitlines():
        match = GROUP.match(line)
        if match:
            check, group = match.groups()
            continue
        match = ROW.match(line)
        if match:
            if group is None:
                raise ValueError(f"endpoint before any group in {path}: {line!r}")
            key = (check, group, match[1])
            if key in endpoints:
                raise ValueError(f"{match[1]} twice in group {group} of {path}")
            endpoints[key] = float(match[5])
            continue
        if line.startswith("No paths") or HEADER.match(line):
            continue
        raise ValueError(f"unparsed line in {path}: {line!r}")
    return endpoints


def read_check(path):
    """The constraint check's warnings and the objects it lists, one per line, as a set."""
    return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}


def standalone_faults(sdc):
    """Lines of the SDC that source, open or run anything, name a path, or leave a variable to the session."""
    faults = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        bare = BRACED.sub("{}", line)
        if OUTSIDE.search(bare) or ABSOLUTE.search(bare) or VARIABLE.search(bare):
            faults.append(f"line {number}: {line.strip()[:100]}")
    return faults


def read_messages(log):
    """Warnings and errors that the timer gave while it read the SDC."""
    text = Path(log).read_text()
    start = text.find("READBACK SDC START")
    end = text.find("READBACK SDC END")
    if start < 0 or end < start:
        raise ValueError(f"{log} lacks the markers around the read, so the session stopped before its end")
    return [line for line in text[start:end].splitlines() if re.search(r"warning|error", line, re.I)]


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def compare(writer, reader):
    lost = sorted(set(writer) - set(reader))
    gained = sorted(set(reader) - set(writer))
    moved = sorted((abs(writer[key] - reader[key]), key) for key in set(writer) & set(reader)
                   if abs(writer[key] - reader[key]) > SLACK_TOLERANCE_PS)
    return lost, gained, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True, help="the read-back session's log")
    parser.add_argument("--writer", required=True, help="prefix of the writing session's reports")
    parser.add_argument("--reader", required=True, help="prefix of the read-back session's reports")
    arguments = parser.parse_args()
    mode = arguments.mode
    try:
        faults = standalone_faults(arguments.sdc)
        messages = read_messages(arguments.log)
        writer = {**read_endpoints(f"{arguments.writer}_setup.txt"), **read_endpoints(f"{arguments.writer}_hold.txt")}
        reader = {**read_endpoints(f"{arguments.reader}_setup.txt"), **read_endpoints(f"{arguments.reader}_hold.txt")}
        writer_check = read_check(f"{arguments.writer}_check.txt")
        reader_check = read_check(f"{arguments.reader}_check.txt")
    except (OSError, ValueError) as error:
        print(f"SDC READBACK FAIL: {mode}: {error}")
        return 2
    if not writer:
        print(f"SDC READBACK FAIL: {mode}: the writing session timed no endpoint")
        return 2

    lost, gained, moved = compare(writer, reader)
    failures = []
    for fault in faults:
        print(f"not standalone: {fault}")
    if faults:
        failures.append(f"reaches outside the file on {plural(len(faults), 'line')}")
    for message in messages:
        print(f"read: {message}")
    if messages:
        failures.append(f"{plural(len(messages), 'message')} from the read")
    for check, group, endpoint in lost[:20]:
        print(f"lost: {check} {group} {endpoint}")
    for check, group, endpoint in gained[:20]:
        print(f"gained: {check} {group} {endpoint}")
    for difference, (check, group, endpoint) in moved[-20:]:
        print(f"slack moved {difference:.2f} ps: {check} {group} {endpoint}")
    if lost or gained or moved:
        failures.append(f"{len(lost)} endpoints lost, {len(gained)} gained, {len(moved)} with other slack")
    only_writer = sorted(writer_check - reader_check)
    only_reader = sorted(reader_check - writer_check)
    for line in only_writer[:10]:
        print(f"constraint check, writer only: {line}")
    for line in only_reader[:10]:
        print(f"constraint check, reader only: {line}")
    if only_writer or only_reader:
        failures.append(f"the constraint checks differ in {len(only_writer) + len(only_reader)} lines")

    largest = max((abs(writer[key] - reader[key]) for key in set(writer) & set(reader)), default=0.0)
    setup = sum(1 for key in writer if key[0].startswith("max"))
    hold = len(writer) - setup
    if failures:
        print(f"SDC READBACK FAIL: {mode}: " + "; ".join(failures))
        return 1
    print(f"SDC READBACK PASS: {mode}: {setup} setup and {hold} hold endpoints match within {largest:.2f} ps, read alone without a message")
    return 0


if __name__ == "__main__":
    sys.exit(main())
