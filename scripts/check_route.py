#!/usr/bin/env python3
"""Holds the routed flow's own results to signoff/pending: global route overflow, router DRC
markers, antenna violations, and setup and hold slack of every clock after extraction."""
import argparse
import re
import sys
from pathlib import Path

CHECK_LINE = re.compile(r"(global route overflow|router DRC violations|antenna violations) (\d+)")
TIMING_LINE = re.compile(
    r"(\S+)\s+WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+failing ends\s+(\d+)\s+hold\s+(-?[\d.]+|none) ps")
CLOCKS = ["core_clk", "tx_clk", "emu_clk"] + [f"rx_clk{lane}" for lane in range(8)]


def read_checks(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = CHECK_LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        counts[match.group(1)] = int(match.group(2))
    for name in ("global route overflow", "router DRC violations", "antenna violations"):
        if name not in counts:
            raise ValueError(f"{path} has no line for {name}")
    return counts


def read_timing(path):
    clocks = {}
    for line in Path(path).read_text().splitlines():
        match = TIMING_LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        name, wns, tns, ends, hold = match.groups()
        clocks[name] = (float(wns), float(tns), int(ends), None if hold == "none" else float(hold))
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        raise ValueError(f"{path} has no line for {', '.join(missing)}")
    return clocks


def read_pending(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="the final stage's routing check counts")
    parser.add_argument("--timing", required=True, help="the final stage's timing by clock")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--prefix", default="", help="in front of every key, for a level other than the first")
    args = parser.parse_args()

    try:
        counts = read_checks(args.checks)
        clocks = read_timing(args.timing)
    except (OSError, ValueError) as error:
        print(f"ROUTE FAIL: {error}")
        return 1

    # MISSES
    # Each miss has a key of its own, so that signoff/pending can list it with its figure.
    misses = {}
    if counts["global route overflow"]:
        misses["route_overflow"] = f"{counts['global route overflow']} gcells over the global route's adjusted capacity"
    if counts["router DRC violations"]:
        misses["route_drc"] = f"{counts['router DRC violations']} router DRC markers"
    if counts["antenna violations"]:
        misses["route_antenna"] = f"{counts['antenna violations']} antenna violations"
    print(f"{'clock':10} {'WNS (ps)':>10} {'TNS (ps)':>12} {'ends':>6} {'hold (ps)':>10}")
    for name in CLOCKS:
        wns, tns, ends, hold = clocks[name]
        print(f"{name:10} {wns:10.1f} {tns:12.1f} {ends:6d} {'none' if hold is None else f'{hold:10.1f}':>10}")
        if wns < 0:
            misses[f"route_setup_{name}"] = f"{name} setup WNS {wns:.1f} ps, TNS {tns:.1f} ps, {ends} ends"
        if hold is not None and hold < 0:
            misses[f"route_hold_{name}"] = f"{name} hold WNS {hold:.1f} ps"
    print(f"global route overflow {counts['global route overflow']} gcells, router DRC markers "
          f"{counts['router DRC violations']}, antenna violations {counts['antenna violations']}")

    # AGAINST THE PENDING LIST
    pending = read_pending(args.pending)
    misses = {args.prefix + key: text for key, text in misses.items()}
    unlisted = [key for key in misses if key not in pending]
    stale = sorted(key for key in pending if key.startswith(args.prefix + "route_") and key not in misses)
    for key, text in misses.items():
        print(f"{'listed' if key in pending else 'UNLISTED'} {key}: {text}")
    for key in stale:
        print(f"STALE {key}: listed in {args.pending}, but no longer missed")
    if unlisted or stale:
        print(f"ROUTE FAIL: {len(unlisted)} unlisted misses, {len(stale)} stale rows")
        return 1
    print(f"ROUTE PASS: {len(misses)} misses, all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
