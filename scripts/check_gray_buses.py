#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MAX_DELAY_PS = 600.0        # launch to the first synchronizer flop
MAX_SPREAD_PS = 100.0       # bit to bit, at the first synchronizer flop

FIFOS = [f"gen_lane[{lane}].u_lane_rx.u_elastic_buffer" for lane in range(8)] + [
    "u_tx.u_fifo", "u_host.u_req_fifo", "u_host.u_rsp_fifo"]
BUSES = ("wr_gray", "rd_gray")

BIT = re.compile(r"bit (\S+) (wr_gray|rd_gray) (\d+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)")


def read_report(path):
    """Returns the parasitics line, the bits by bus and the missing entries; raises on any other line."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("parasitics "):
        raise ValueError(f"{path} does not start with its parasitics line")
    if lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so the timing run stopped early")
    bits = defaultdict(dict)
    missing = []
    for line in lines[1:-1]:
        match = BIT.fullmatch(line)
        if match:
            fifo, bus, bit, launch, capture, delay, late, early = match.groups()
            delay, late, early = float(delay), float(late), float(early)
            if not 0 < delay <= late + 0.01 or early > late:
                raise ValueError(f"arrivals out of order in {path}: {line!r}")
            bits[(fifo, bus)][int(bit)] = (launch, capture, delay, late, early)
        elif line.startswith("missing "):
            missing.append(line[len("missing "):])
        else:
            raise ValueError(f"unparsed line in {path}: {line!r}")
    return lines[0].split(maxsplit=2)[1:], bits, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    arguments = parser.parse_args()
    try:
        (source, layout), bits, missing = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"GRAY FAIL: {error}")
        return 2

    print(f"{'bus':<50} {'clocks':<18} {'bits':>4} {'delay ps':>9} {'spread ps':>9} {'with OCV':>9}  result")
    failures = []
    for fifo in FIFOS:
        for bus in BUSES:
            name = f"{fifo}.{bus}"
            found = bits.get((fifo, bus), {})
            if not found:
                print(f"{name:<50} {'-':<18} {0:>4} {'-':>9} {'-':>9} {'-':>9}  missing")
                failures.append(name)
                continue
            launch = {value[0] for value in found.values()}
            capture = {value[1] for value in found.values()}
            delay = max(value[2] for value in found.values())
            spread = max(value[3] for value in found.values()) - min(value[3] for value in found.values())
            spread_ocv = max(value[3] for value in found.values()) - min(value[4] for value in found.values())
            problems = []
            if sorted(found) != list(range(len(found))) or len(found) < 2:
                problems.append(f"bits {sorted(found)}")
            if len(launch) != 1 or len(capture) != 1 or launch == capture:
                problems.append("clocks")
            if delay > MAX_DELAY_PS:
                problems.append("delay")
            if spread > MAX_SPREAD_PS:
                problems.append("spread")
            clocks = f"{'/'.join(sorted(launch))}>{'/'.join(sorted(capture))}"
            print(f"{name:<50} {clocks:<18} {len(found):>4} {delay:>9.1f} {spread:>9.1f} {spread_ocv:>9.1f}  "
                  f"{'ok' if not problems else 'FAIL ' + ', '.join(problems)}")
            if problems:
                failures.append(name)
    extra = sorted({f"{fifo}.{bus}" for fifo, bus in bits if fifo not in FIFOS})
    for entry in missing:
        print(f"missing in the layout: {entry}")
    for name in extra:
        print(f"Gray bus not on the list: {name}")

    what = {"routed": "routed parasitics", "extracted": "parasitics extracted here",
            "placement": "placement estimates"}.get(source)
    if what is None:
        print(f"GRAY FAIL: unknown parasitics '{source}' in {arguments.report}")
        return 2
    print(f"{what} from {layout}")
    print("delay: worst bit from its launch clock pin, late; spread: latest less earliest late arrival, "
          "with OCV: latest late less earliest early arrival, not judged")
    problems = failures + [f"{entry} (missing)" for entry in missing] + extra
    if problems:
        print(f"GRAY FAIL: {len(problems)} of {len(FIFOS) * len(BUSES)} buses out of bounds or missing: {', '.join(problems)}")
        return 1
    print(f"GRAY PASS: {len(FIFOS) * len(BUSES)} Gray buses within {MAX_DELAY_PS:.0f} ps and "
          f"{MAX_SPREAD_PS:.0f} ps ({what})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
