#!/usr/bin/env python3
"""Counts the placed cells of a layout by class, from its DEF and the flow's stage logs."""
import re
import sys

CLASSES = [
    ("filler and decap", lambda name, master: name.startswith("FILLER")),
    ("SRAMs", lambda name, master: master.startswith("fakeram")),
    ("taps and end caps", lambda name, master: name.startswith(("TAP_", "PHY_EDGE_"))),
    ("core clock trunk", lambda name, master: name.startswith("clock_trunk_") and "_pad_" not in name),
    ("core clock trunk delay stages", lambda name, master: name.startswith("clock_trunk_pad_")),
    ("core clock leaves", lambda name, master: name.startswith("clkbuf_leaf_core_")),
    ("other clock tree buffers", lambda name, master: name.startswith("clkbuf_")),
    ("SRAM clock buffers", lambda name, master: name.startswith("sram_clock_buffer_")),
    ("clock port buffers", lambda name, master: name.startswith("port_buffer_")),
    ("scan clock branches", lambda name, master: name.startswith("scan_branch_")),
    ("clock gate copies", lambda name, master: "clockgate" in name and "_copy" in name),
    ("clock gates from synthesis", lambda name, master: master.startswith("ICG")),
    ("lockup latches", lambda name, master: name.startswith("scan_lockup_")),
    ("hold buffers", lambda name, master: re.match(r"hold\d", name) is not None),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name) is not None),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|split|load_slew|wire|max_cap|max_length)\d", name) is not None),
    ("logic rebuilt by repair", lambda name, master: re.match(r"remap\d", name) is not None),
    ("ties", lambda name, master: master.startswith("TIE")),
    ("flops", lambda name, master: master.startswith(("SDF", "DFF"))),
]

HOLD_LINE = re.compile(r"^hold buffers, (.*): (\d+)$")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_cells.py DEF [STAGE_LOG ...]")
    text = open(sys.argv[1]).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{sys.argv[1]}: no COMPONENTS section")
    counts = {label: 0 for label, _ in CLASSES}
    counts["other logic"] = 0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section[1], re.M):
        name = name.replace("\\", "")
        for label, test in CLASSES:
            if test(name, master):
                counts[label] += 1
                break
        else:
            counts["other logic"] += 1
    if not sum(counts.values()):
        sys.exit(f"{sys.argv[1]}: no components")
    placed = sum(count for label, count in counts.items() if label not in ("filler and decap", "SRAMs", "taps and end caps"))
    print(f"{'class':34s} {'cells':>8s}")
    for label, count in counts.items():
        print(f"{label:34s} {count:8d}")
    print(f"{'placed, without SRAMs, taps and fill':34s} {placed:8d}")
    for path in sys.argv[2:]:
        found = [HOLD_LINE.match(line.strip()) for line in open(path)]
        found = [match for match in found if match]
        if not found:
            sys.exit(f"{path}: no hold buffer count")
        for match in found:
            print(f"  hold buffers added, {match[1]:29s} {int(match[2]):8d}")


if __name__ == "__main__":
    main()
