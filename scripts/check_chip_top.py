#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCES = ["u_port0", "u_port1"]

# How much better than the block's own timing a port group of either instance may read at the top.
# The residue is numerical: the models' tables are interpolated between their slew and load points,
# the top's clock pins see the edge of one driver that serves both blocks, not of one per block,
# and the hand-off rounds the clock arrivals to 0.1 ps. It came to at most 0.6 ps on the release
# layout, where the views of release 1.0 had read up to 64.5 ps better.
MODEL_TOLERANCE_PS = 2.0
GROUPS = {
    "func": {
        "host_request_in": ["max", "min"],
        "host_request_out": ["max", "min"],
        "host_response_in": ["max", "min"],
        "host_response_out": ["max", "min"],
        "lane_receive_in": ["max", "min"],
        "transmit_lane_out": ["max", "min"],
        "reset_in": ["max"],
    },
    "shift": {
        "scan_in": ["max", "min"],
        "scan_out": ["max", "min"],
    },
}

PATH = re.compile(r"path (\S+) (\S+) (\S+) (\S+) (max|min) (?:start (\S+) end (\S+) slack (-?\d+(?:\.\d+)?)|none)")
PINS = re.compile(r"pins lef (\d+) liberty (\d+)")
PIN = re.compile(r"pin (\S+) (lef_only|liberty_only)")


def read_report(path):
    """Returns the mode, corner, paths {(instance, group, check): (start, end, slack or None)} and pin faults."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so the timing session stopped early")
    paths = {}
    pin_faults = []
    sessions = set()
    pins_seen = False
    for line in lines[:-1]:
        match = PATH.fullmatch(line)
        if match:
            mode, corner, instance, group, check, start, end, slack = match.groups()
            sessions.add((mode, corner))
            key = (instance, group, check)
            if key in paths:
                raise ValueError(f"{instance} {group} {check} twice in {path}")
            paths[key] = (start, end, None if slack is None else float(slack))
            continue
        match = PIN.fullmatch(line)
        if match:
            pin_faults.append(f"pin {match[1]} only in the {'LEF' if match[2] == 'lef_only' else 'Liberty'} view")
            continue
        match = PINS.fullmatch(line)
        if match:
            pins_seen = True
            if match[1] != match[2]:
                pin_faults.append(f"{match[1]} pins in the LEF view, {match[2]} in the Liberty view")
            continue
        raise ValueError(f"unparsed line in {path}: {line!r}")
    if len(sessions) != 1:
        raise ValueError(f"{path} holds {len(sessions)} mode and corner pairs, not one")
    if not pins_seen:
        raise ValueError(f"{path} lacks the pin count of the views")
    mode, corner = sessions.pop()
    if mode not in GROUPS:
        raise ValueError(f"unknown mode {mode} in {path}")
    return mode, corner, paths, pin_faults


def read_block_report(path):
    """Returns {(mode, corner, group, check): slack or None} of the block's own timing of its port groups."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so the block's timing session stopped early")
    slacks = {}
    for line in lines[:-1]:
        match = PATH.fullmatch(line)
        if not match or match[3] != "block":
            raise ValueError(f"unparsed line in {path}: {line!r}")
        mode, corner, label, group, check, start, end, slack = match.groups()
        slacks[(mode, corner, group, check)] = None if slack is None else float(slack)
    return slacks


def read_constraint_check(path):
    """[(warning, [objects])] of the constraint check, which lists the objects of each warning below it."""
    warnings = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith(" ") and warnings:
            warnings[-1][1].append(line.strip())
        else:
            warnings.append((line.strip(), []))
    return warnings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report of each timing session; its constraint check lies beside it")
    parser.add_argument("--untimed", action="append", default=[], metavar="MODE:PATTERN",
                        help="pins that the top's constraints leave untimed on purpose in that mode")
    parser.add_argument("--block", action="append", default=[], metavar="REPORT",
                        help="the block's own timing of its port groups in one mode and corner, for comparison")
    arguments = parser.parse_args()

    failures = []
    notes = []
    timed = 0
    top_slacks = {}
    worst = {"max": None, "min": None}
    for report in arguments.reports:
        try:
            mode, corner, paths, pin_faults = read_report(report)
            listed = read_constraint_check(Path(report).with_name(Path(report).stem + "_check.txt"))
        except (OSError, ValueError) as error:
            print(f"CHIP TOP FAIL: {error}")
            return 2
        session = f"{mode} {corner}"
        failures += [f"{session}: {fault}" for fault in pin_faults]

        allowed = [entry.split(":", 1)[1] for entry in arguments.untimed if entry.split(":", 1)[0] == mode]
        untimed = 0
        for warning, names in listed:
            if not names:
                failures.append(f"{session}: the constraint check warns without naming an object: {warning}")
            refused = [name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed)]
            untimed += len(names) - len(refused)
            if refused:
                shown = ", ".join(refused[:4]) + (", ..." if len(refused) > 4 else "")
                failures.append(f"{session}: unconstrained: {len(refused)} under '{warning}' ({shown})")
        if untimed:
            notes.append(f"{session}: {untimed} pins left untimed on purpose ({', '.join(allowed)})")

        for instance in INSTANCES:
            for group, checks in GROUPS[mode].items():
                for check in checks:
                    key = (instance, group, check)
                    if key not in paths:
                        failures.append(f"{session}: {instance} {group} {check}: not timed by the session")
                        continue
                    start, end, slack = paths[key]
                    label = "setup" if check == "max" else "hold"
                    if slack is None:
                        failures.append(f"{session}: {instance} {group} {label}: unconstrained, no path")
                        print(f"{session:12} {instance:8} {group:18} {label:5} no path")
                        continue
                    timed += 1
                    top_slacks.setdefault((mode, corner, group, check), {})[instance] = slack
                    print(f"{session:12} {instance:8} {group:18} {label:5} {slack:9.2f} ps  {start} -> {end}")
                    if worst[check] is None or slack < worst[check][0]:
                        worst[check] = (slack, f"{session} {instance} {group}")
                    if slack < 0:
                        failures.append(f"{session}: {instance} {group} {label}: misses by {-slack:.2f} ps")
        extra = sorted(set(paths) - {(instance, group, check) for instance in INSTANCES
                                      for group, checks in GROUPS[mode].items() for check in checks})
        for instance, group, check in extra:
            notes.append(f"{session}: {instance} {group} {check} is not a group of this mode")

    # Each instance's models against the block's own timing of the same port groups.
    largest = None
    if arguments.block:
        try:
            block = {}
            for report in arguments.block:
                block.update(read_block_report(report))
        except (OSError, ValueError) as error:
            print(f"CHIP TOP FAIL: {error}")
            return 2
        print(f"{'mode corner':12} {'group':18} {'check':5} " + " ".join(f"{name:>9}" for name in INSTANCES)
              + f" {'block':>9} {'better by':>10}")
        for key in sorted(top_slacks):
            mode, corner, group, check = key
            label = "setup" if check == "max" else "hold"
            if key not in block or block[key] is None:
                failures.append(f"{mode} {corner}: block {group} {label}: no constrained path in the block's own timing")
                continue
            slacks = top_slacks[key]
            better = {instance: slack - block[key] for instance, slack in slacks.items()}
            print(f"{mode + ' ' + corner:12} {group:18} {label:5} "
                  + " ".join(f"{slacks[name]:9.2f}" if name in slacks else f"{'-':>9}" for name in INSTANCES)
                  + f" {block[key]:9.2f} {max(better.values()):10.2f}")
            if block[key] < 0:
                failures.append(f"{mode} {corner}: block {group} {label}: misses by {-block[key]:.2f} ps in the block's own timing")
            for instance, difference in sorted(better.items()):
                if difference > MODEL_TOLERANCE_PS:
                    failures.append(f"{mode} {corner}: {instance} {group} {label}: reads {difference:.2f} ps better than "
                                    f"the block's own timing, over the tolerance of {MODEL_TOLERANCE_PS:.1f} ps")
                if largest is None or difference > largest[0]:
                    largest = (difference, f"{mode} {corner} {instance} {group} {label}")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"CHIP TOP FAIL: {len(failures)} faults in {len(arguments.reports)} sessions")
        return 1
    summary = ", ".join(f"worst {'setup' if check == 'max' else 'hold'} {value[0]:.2f} ps ({value[1]})"
                        for check, value in worst.items() if value)
    if largest is not None:
        summary += (f"; no model reads more than {largest[0]:.2f} ps better than the block ({largest[1]}), "
                    f"tolerance {MODEL_TOLERANCE_PS:.1f} ps")
    print(f"CHIP TOP PASS: {timed} paths in {len(arguments.reports)} sessions, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
