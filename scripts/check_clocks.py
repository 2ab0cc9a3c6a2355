#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MAX_INSERTION_PS = 380.0    # every clock, in every mode
MAX_SKEW_PS = 60.0          # within each clock

CLOCKS = {
    "func": ["core_clk"] + [f"rx_clk{lane}" for lane in range(8)] + ["tx_clk", "emu_clk"],
    "shift": ["scan_clk"],
    "capture": ["scan_clk"],
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
ARRIVALS = re.compile(rf"(clock|branch) (\S+) (\S+) registers (\d+) srams (\d+) unclocked (\d+)"
                      rf"(?: min {NUMBER} max {NUMBER} skew {NUMBER} latest (\S+))?")
MODE = re.compile(r"mode (\S+) clocks (\d+) unclocked (\d+)")
PARASITICS = re.compile(r"parasitics (spef|extracted|estimated) (\S+)")


def read_report(path):
    """Returns the parasitics, the clock and branch lines by mode and the mode lines; raises on any other line."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    parasitics = PARASITICS.fullmatch(lines[0])
    if not parasitics:
        raise ValueError(f"{path} does not start with its parasitics line")
    if lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so the timing run stopped early")
    clocks = {}
    branches = {}
    modes = {}
    for line in lines[1:-1]:
        match = ARRIVALS.fullmatch(line)
        if match:
            kind, mode, name, registers, srams, unclocked, earliest, latest, skew, pin = match.groups()
            if mode in modes:
                raise ValueError(f"{kind} line after the end of mode {mode} in {path}: {line!r}")
            entry = {"registers": int(registers), "srams": int(srams), "unclocked": int(unclocked), "pin": pin}
            if earliest is not None:
                entry.update(min=float(earliest), max=float(latest), skew=float(skew))
                if entry["min"] > entry["max"] or abs(entry["max"] - entry["min"] - entry["skew"]) > 0.15:
                    raise ValueError(f"arrivals out of order in {path}: {line!r}")
            elif entry["registers"] or entry["srams"]:
                raise ValueError(f"sinks without arrivals in {path}: {line!r}")
            table = clocks if kind == "clock" else branches
            if (mode, name) in table:
                raise ValueError(f"{kind} {mode}/{name} twice in {path}")
            table[(mode, name)] = entry
            continue
        match = MODE.fullmatch(line)
        if match:
            mode, count, unclocked = match.groups()
            if mode in modes:
                raise ValueError(f"mode {mode} twice in {path}")
            found = sum(1 for key in clocks if key[0] == mode)
            if found != int(count):
                raise ValueError(f"mode {mode} counts {count} clocks in {path}, but {found} lines precede it")
            modes[mode] = int(unclocked)
            continue
        raise ValueError(f"unparsed line in {path}: {line!r}")
    return parasitics.groups(), clocks, branches, modes


def judge(entry):
    """Returns what is wrong with one clock or branch, empty when it meets the limits."""
    if "max" not in entry:
        return ["no sink"]
    problems = []
    if entry["max"] > MAX_INSERTION_PS:
        problems.append(f"insertion {entry['max']:.1f} ps")
    if entry["skew"] > MAX_SKEW_PS:
        problems.append(f"skew {entry['skew']:.1f} ps")
    if entry["unclocked"]:
        problems.append(f"{entry['unclocked']} sinks without arrival")
    return problems


def row(mode, name, entry, result):
    if "max" not in entry:
        return f"{mode:<7} {name:<20} {entry['registers']:>7} {entry['srams']:>5} {'-':>8} {'-':>8} {'-':>8}  {result}"
    return (f"{mode:<7} {name:<20} {entry['registers']:>7} {entry['srams']:>5} {entry['min']:>8.1f} "
            f"{entry['max']:>8.1f} {entry['skew']:>8.1f}  {result}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    arguments = parser.parse_args()
    try:
        (source, layout), clocks, branches, modes = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"CLOCKS FAIL: {error}")
        return 2

    print(f"{'mode':<7} {'clock':<20} {'flops':>7} {'srams':>5} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  result")
    failures = []
    for mode, names in CLOCKS.items():
        for name in names:
            entry = clocks.get((mode, name))
            if entry is None:
                print(f"{mode:<7} {name:<20} {'-':>7} {'-':>5} {'-':>8} {'-':>8} {'-':>8}  missing")
                failures.append(f"{mode}/{name} (missing)")
                continue
            problems = judge(entry)
            print(row(mode, name, entry, "ok" if not problems else "FAIL " + ", ".join(problems)))
            if problems:
                failures.append(f"{mode}/{name} ({', '.join(problems)})")
            for (branch_mode, branch), found in branches.items():
                if branch_mode == mode and branch.startswith(name + "/"):
                    print(row("", "  via " + branch.split("/", 1)[1], found, "shown, not judged"))
        if mode not in modes:
            print(f"mode {mode}: no end of mode line")
            failures.append(f"{mode} (mode missing)")
        elif modes[mode]:
            print(f"mode {mode}: {modes[mode]} register clock pins that no clock of the mode reaches")
            failures.append(f"{mode} ({modes[mode]} sinks unclocked)")
    extra = sorted(f"{mode}/{name}" for mode, name in clocks if name not in CLOCKS.get(mode, []))
    extra += sorted(f"mode {mode}" for mode in modes if mode not in CLOCKS)
    for name in extra:
        print(f"not on the list: {name}")

    what = {"spef": "SPEF parasitics", "extracted": "parasitics extracted here",
            "estimated": "placement estimates"}[source]
    print(f"{what} from {layout}")
    print("arrivals: latest rising edge at each register and SRAM clock pin, derated; skew: latest less earliest")
    problems = failures + [f"{name} (not on the list)" for name in extra]
    total = sum(len(names) for names in CLOCKS.values())
    if problems:
        print(f"CLOCKS FAIL: {len(problems)} faults in {total} clocks and {len(CLOCKS)} modes: {', '.join(problems)}")
        return 1
    print(f"CLOCKS PASS: {total} clocks in {len(CLOCKS)} modes within {MAX_INSERTION_PS:.0f} ps insertion and "
          f"{MAX_SKEW_PS:.0f} ps skew ({what})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
