#!/usr/bin/env python3
import argparse
import re
import sys

# The derivative keeps the PHY's lane pitch and the transactor fabric's pin places: every pin must
# have the same layer and x as in the reference layout, and the same distance from its own edge of
# the die, so that a pin on the north edge moves up with that edge and no further.
parser = argparse.ArgumentParser(description="Holds a layout's pins to those of a reference layout.")
parser.add_argument("reference", help="DEF of the reference layout")
parser.add_argument("layout", help="DEF of the layout to check")
args = parser.parse_args()

TOLERANCE = 0.0005


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"PINS FAIL: no PINS section in {path}")
    pins = {}
    for block in re.split(r"\n\s*- ", "\n" + section[1])[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block or "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = (int(value) / units for value in place.groups())
        north = y > (die[1] + die[3]) / 2
        pins[name] = (layer[1], x, "north" if north else "south", die[3] - y if north else y - die[1])
    return pins


reference = read_pins(args.reference)
layout = read_pins(args.layout)
faults = []
for name in sorted(set(reference) | set(layout)):
    if name not in layout:
        faults.append(f"{name}: missing")
    elif name not in reference:
        faults.append(f"{name}: not in the reference")
    elif reference[name] is None or layout[name] is None:
        faults.append(f"{name}: unplaced")
    else:
        ref_layer, ref_x, ref_edge, ref_depth = reference[name]
        layer, x, edge, depth = layout[name]
        if layer != ref_layer or edge != ref_edge or abs(x - ref_x) > TOLERANCE or abs(depth - ref_depth) > TOLERANCE:
            faults.append(f"{name}: {layer} {edge} x {x:.3f} at {depth:.3f} from the edge, "
                          f"reference {ref_layer} {ref_edge} x {ref_x:.3f} at {ref_depth:.3f}")
edges = {edge: sum(1 for pin in layout.values() if pin and pin[2] == edge) for edge in ("north", "south")}
for fault in faults[:10]:
    print(fault)
if faults:
    print(f"PINS FAIL: {len(faults)} of {len(reference)} pins differ from {args.reference}")
    sys.exit(1)
print(f"PINS PASS: {len(layout)} pins ({edges['north']} north, {edges['south']} south) match {args.reference}")
