#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SLVT_SHARE = 25.0       # percent of all cells
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram\w*$")


def count_cells(path):
    """Counts the DEF's components by flavour; physical-only cells and macros are counted apart."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    entries = [entry.strip() for entry in section[2].split(";") if entry.strip()]
    if len(entries) != int(section[1]):
        raise ValueError(f"{path} declares {section[1]} components but holds {len(entries)}")
    counts = Counter()
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"unparsed component in {path}: {entry[:80]!r}")
        master = fields[2]
        cell = CELL.match(master)
        if cell and PHYSICAL.match(cell[1]):
            counts["physical"] += 1
        elif cell:
            counts[FLAVOURS[cell[2]]] += 1
        elif MACRO.match(master):
            counts["macro"] += 1
        else:
            raise ValueError(f"no threshold flavour in the master {master} of {fields[1]}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    arguments = parser.parse_args()
    try:
        counts = count_cells(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"SLVT FAIL: {error}")
        return 2
    cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    if cells == 0:
        print(f"SLVT FAIL: no standard cells in {arguments.layout}")
        return 2

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / cells:>6.1f}%")
    print(f"{'all':<8} {cells:>8} {100.0:>6.1f}%")
    print(f"left out: {counts['physical']} tap, filler and decap cells, {counts['macro']} macros ({arguments.layout})")

    share = 100.0 * counts["SLVT"] / cells
    if share > MAX_SLVT_SHARE:
        print(f"SLVT FAIL: {share:.1f}% of the cells are SLVT, above {MAX_SLVT_SHARE:.0f}%")
        return 1
    print(f"SLVT PASS: {share:.1f}% of the cells are SLVT, within {MAX_SLVT_SHARE:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
